# Clock arrival at the port registers of one corner, for the integration notes

set channel [open $work/port_clocks.tsv w]
puts $channel "corner\tclock\tport\tregister\tearly\tlate"

# Mean arrival of each clock's registers, which the port budgets count from
foreach clock {clk hclk} {
    set mean [format %.4f [mean_clock_arrival $clock $corner]]
    puts $channel "$corner\t$clock\t-\tmean\t$mean\t$mean"
}

# Registers behind each port
# The port register of an input is every register with a check on the input's paths, reset pins
# included, and that of an output is the register that launches it. Clock gates on an input's paths
# are no sinks of the tree, so they are left out.
foreach port [get_ports {can_* code_* ahb_* irq hresetn}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} continue
            with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
            foreach clock {clk hclk} {
                if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
                    puts $channel "$corner\t$clock\t$name\t[get_full_name $pin]\t$early\t$late"
                }
            }
        }
    }
}
close $channel
puts "port_clocks: $work/port_clocks.tsv"
