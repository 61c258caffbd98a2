#!/usr/bin/env bash
# Copy a flat netlist with one output port turned into a plain wire: equiv_drop_port.sh PORT < IN > OUT
set -euo pipefail

awk -v port="$1" '
    # Module header, up to its closing parenthesis
    state == 0 && /^[ \t]*module[ \t]/ { state = 1 }
    state == 1 {
        header = header $0 "\n"
        if ($0 !~ /\)[ \t]*;/) next
        left = index(header, "(")
        right = index(header, ")")
        count = split(substr(header, left + 1, right - left - 1), names, ",")
        list = ""
        for (i = 1; i <= count; i++) {
            name = names[i]
            gsub(/[ \t\n]/, "", name)
            if (name == port) { dropped = 1; continue }
            list = list (list == "" ? "" : ",\n    ") name
        }
        printf "%s(%s);\n", substr(header, 1, left - 1), list
        state = 2
        next
    }

    # Its output declaration becomes a wire, and a second wire declaration goes.
    state == 2 && $1 ~ /^(output|wire)$/ && $NF == port ";" {
        if (declared++) next
        sub(/output/, "wire")
    }
    state == 2 && /^[ \t]*endmodule/ { state = 3 }
    { print }

    END {
        if (!dropped || !declared) { print "port " port " not found" > "/dev/stderr"; exit 1 }
    }
'
