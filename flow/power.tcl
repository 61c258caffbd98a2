# Power of the workload runs at the typical corner, on the extracted final layout

source flow/settings.tcl
set power $build/power
file mkdir $power

source flow/power_views.tcl

# Energy of an A_CLK edge in each state of {A_MEN, A_WEN, A_REN}, in pJ (pF times V squared), and leakage in nW
foreach master $macro_masters {
    set channel [open $typ_lib($master)]
    set text [read $channel]
    close $channel
    regexp -indices {pin\s*\(A_CLK\)} $text clock_start
    regexp -indices -start [lindex $clock_start 1] {pin\s*\(} $text clock_end
    set clock_pin [string range $text [lindex $clock_start 0] [lindex $clock_end 0]]
    set energies [lrepeat 8 {}]
    foreach {- when rise fall} [regexp -all -inline \
        {when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\);\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\);} \
        $clock_pin] {
        for {set state 0} {$state < 8} {incr state} {
            set values [list A_MEN [expr {$state >> 2 & 1}] A_WEN [expr {$state >> 1 & 1}] A_REN [expr {$state & 1}]]
            if {[expr [string map $values $when]]} { lset energies $state [expr {$rise + $fall}] }
        }
    }
    if {[lsearch $energies {}] >= 0} { error "power: $master has no A_CLK energy for every enable state" }
    set clock_energy($master) $energies
    if {![regexp -line {^\s*cell_leakage_power\s*:\s*([-+.0-9eE]+)} $text -> leakage($master)]} {
        error "power: $master has no leakage"
    }
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_clocks {}
foreach macro $macros {
    lappend macro_clocks [get_pins [get_full_name $macro]/A_CLK]
}
set period [get_property [get_clocks clk] period]
set cell_pins [get_pins *]
set ports [get_ports *]
set pin_count [expr {[llength $cell_pins] + [llength $ports]}]

# Totals of a JSON power report in mW, by group or by instance name without escapes
proc power_totals {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set totals {}
    foreach {- name value} [regexp -all -inline {"name": "([^"]*)",[^{}]*"total": ([-+.0-9eE]+)} $text] {
        dict set totals [string map {\\ {}} $name] [expr {1000.0 * $value}]
    }
    foreach {- name value} [regexp -all -inline {"(\w+)": \{[^{}]*"total": ([-+.0-9eE]+)} $text] {
        dict set totals $name [expr {1000.0 * $value}]
    }
    return $totals
}

proc sum_values {values} {
    return [tcl::mathop::+ 0.0 {*}[dict values $values]]
}

# Workloads
# Each run gives the activity of every net (SAIF), its window and the states of every macro's enables at its clock
# edges.
set workloads {}
set by_master {}
foreach {workload run} [string map {= " "} $::env(POWER_ACTIVITY)] {
    lappend workloads $workload
    unset_power_activity -pins $cell_pins
    unset_power_activity -input_ports [all_inputs]
    read_saif -scope lsm_tb/dut $run.saif

    lassign [saif_nets $run.saif] duration activity

    # The simulator writes nets, which read_saif matches to the ports alone, so every pin of a net is given the
    # net's activity here. A net that was never 0 or 1 in the window counts as held low.
    set annotated 0
    set unknown_nets 0
    foreach net [get_nets *] {
        set pins [get_pins -quiet -of_objects $net]
        set name [get_full_name $net]
        if {[llength $pins] == 0 || ![dict exists $activity $name]} continue
        lassign [dict get $activity $name] low high toggles
        if {$low + $high == 0} {
            incr unknown_nets
            set duty 0.0
        } else {
            set duty [expr {double($high) / ($low + $high)}]
        }
        set_power_activity -pins $pins -density [expr {$toggles * 1000.0 / $duration}] -duty $duty
        incr annotated [llength $pins]
    }
    foreach port $ports {
        if {[dict exists $activity [get_full_name $port]]} { incr annotated }
    }

    report_power > $power/${workload}_groups.txt
    report_power -format json -digits 4 > $power/${workload}.json
    report_power -instances $macros -format json -digits 4 > $power/${workload}_macros_sta.json
    set total_sta [dict get [power_totals $power/${workload}.json] Total]
    set macros_sta [power_totals $power/${workload}_macros_sta.json]

    # The timer weighs a macro's clock energy by the duty of each enable as if the enables were independent. A
    # macro is read or written only in cycles with A_MEN, so that product undercounts every access. The clock pins
    # are therefore taken out of the report and their energy is summed from the counted edges.
    set_power_activity -pins $macro_clocks -density 0 -duty 0
    report_power -instances $macros -format json -digits 4 > $power/${workload}_macros.json
    set macros_rest [power_totals $power/${workload}_macros.json]

    set channel [open $run.accesses]
    set access_text [read $channel]
    close $channel
    if {![regexp -line {^\[([0-9]+)\] POWER WINDOW start} $access_text -> from]} {
        error "power: $workload, $run.accesses has no window start"
    }
    set counts {}
    foreach line [split $access_text \n] {
        if {![regexp {^POWER ACCESS lsm_tb\.dut\.(\S+)\.power_macro (\S+) ([0-9]+) ((?:[0-9]+ ?){8})$} $line -> \
            instance master unknown states]} continue
        if {$unknown > 0} { error "power: $workload, $instance has enables at x on $unknown clock edges" }
        dict set counts $instance [list $master $states]
    }

    # Counted edges against the clock net's toggles in the SAIF, so that both come from the same run and window
    set edge_error 0
    set clock_part 0.0
    set timer_part 0.0
    foreach macro $macros {
        set instance [get_full_name $macro]
        if {![dict exists $counts $instance]} { error "power: $workload, no access count of $instance" }
        lassign [dict get $counts $instance] master states
        set clock_net [get_full_name [get_nets -of_objects [get_pins $instance/A_CLK]]]
        set saif_edges 0.0
        if {[dict exists $activity $clock_net]} {
            set saif_edges [expr {[lindex [dict get $activity $clock_net] 2] / 2.0}]
        }
        set edge_error [expr {max($edge_error, abs([tcl::mathop::+ {*}$states] - $saif_edges))}]

        set energy 0.0
        foreach count $states state_energy $clock_energy($master) {
            set energy [expr {$energy + $count * $state_energy}]
        }
        set counted [expr {1000.0 * $energy / $duration}]
        set timer_clock [expr {[dict get $macros_sta $instance] - [dict get $macros_rest $instance]}]
        set clock_part [expr {$clock_part + $counted}]
        set timer_part [expr {$timer_part + $timer_clock}]

        set reads [lindex $states 5]
        set writes [lindex $states 6]
        if {$reads + $writes == 0} continue
        foreach {field value} [list instances 1 reads $reads writes $writes counted $counted timer $timer_clock] {
            set key $workload,$master,$field
            set sum [expr {[dict exists $by_master $key] ? [dict get $by_master $key] : 0}]
            dict set by_master $key [expr {$sum + $value}]
        }
    }

    set cells [expr {$total_sta - [sum_values $macros_sta]}]
    set macro_power [expr {[sum_values $macros_rest] + $clock_part}]
    dict set figures $workload [dict create from [expr {$from / 1.0e6}] window [expr {$duration / 1.0e6}] \
        cycles [expr {round($duration / 1000.0 / $period)}] cells $cells macros $macro_power \
        total [expr {$cells + $macro_power}] macros_sta [sum_values $macros_sta] clock_part $clock_part \
        timer_part $timer_part annotated [expr {100.0 * $annotated / $pin_count}] unknown $unknown_nets \
        edge_error $edge_error]
}

# Tables
set lines {}
lappend lines "Power of lsm at the typical corner (1.20 V, 25 C), final layout with extracted wires"
lappend lines "Macro accesses count at the Liberty's A_CLK energy for the enable state of each counted edge."
lappend lines ""
lappend lines [format "%-10s %9s %11s %7s %11s %12s %11s %15s %15s" Workload "From (us)" "Window (us)" Cycles \
    "Cells (mW)" "Macros (mW)" "Total (mW)" "Annotated pins" "Nets never 0/1"]
foreach workload $workloads {
    set row [dict get $figures $workload]
    lappend lines [format "%-10s %9.3f %11.3f %7d %11.3f %12.3f %11.3f %14.2f%% %15d" $workload [dict get $row from] \
        [dict get $row window] [dict get $row cycles] [dict get $row cells] [dict get $row macros] \
        [dict get $row total] [dict get $row annotated] [dict get $row unknown]]
}

lappend lines ""
lappend lines "Liberty of the macros, typical corner"
lappend lines [format "%-32s %10s %11s %13s" Master "Read (pJ)" "Write (pJ)" "Leakage (nW)"]
foreach master $macro_masters {
    lappend lines [format "%-32s %10.3f %11.3f %13.3f" $master [lindex $clock_energy($master) 5] \
        [lindex $clock_energy($master) 6] $leakage($master)]
}

lappend lines ""
lappend lines "Access energy of the macros: counted edges against the timer's estimate from the enables' duties"
lappend lines [format "%-10s %-32s %9s %7s %7s %13s %11s %7s" Workload Master Instances Reads Writes \
    "Counted (mW)" "Timer (mW)" Ratio]
foreach workload $workloads {
    foreach master $macro_masters {
        set key $workload,$master
        if {![dict exists $by_master $key,reads]} continue
        set counted [dict get $by_master $key,counted]
        set timer [dict get $by_master $key,timer]
        set ratio -
        if {$timer > 0.0005} { set ratio [format %.2f [expr {$counted / $timer}]] }
        lappend lines [format "%-10s %-32s %9d %7d %7d %13.3f %11.3f %7s" $workload $master \
            [dict get $by_master $key,instances] [dict get $by_master $key,reads] [dict get $by_master $key,writes] \
            $counted $timer $ratio]
    }
}

lappend lines ""
lappend lines [format "%-10s %20s %20s %22s %22s" Workload "Macros, timer (mW)" "Access, timer (mW)" \
    "Access, counted (mW)" "Macros, counted (mW)"]
foreach workload $workloads {
    set row [dict get $figures $workload]
    lappend lines [format "%-10s %20.3f %20.3f %22.3f %22.3f" $workload [dict get $row macros_sta] \
        [dict get $row timer_part] [dict get $row clock_part] [dict get $row macros]]
}

# Limits
set idle_limit $::env(POWER_IDLE_LIMIT)
set one_lane_limit $::env(POWER_ONE_LANE_LIMIT)
set annotation_limit $::env(POWER_ANNOTATION_LIMIT)
set full [dict get $figures workload]
set idle_ratio [expr {100.0 * [dict get $figures idle cells] / [dict get $full cells]}]
set one_lane_ratio [expr {100.0 * [dict get $figures one_lane total] / [dict get $full total]}]
set least_annotated 100.0
set edge_error 0
foreach workload $workloads {
    set least_annotated [expr {min($least_annotated, [dict get $figures $workload annotated])}]
    set edge_error [expr {max($edge_error, [dict get $figures $workload edge_error])}]
}
lappend lines ""
lappend lines [format "%-46s %9s %9s  %s" Check Value Limit Result]
set failed 0
foreach {label value limit sense unit} [list \
        "idle cells / full-load cells" $idle_ratio $idle_limit at_most % \
        "one-lane cells and macros / full-load total" $one_lane_ratio $one_lane_limit at_most % \
        "annotated pins, least of the workloads" $least_annotated $annotation_limit at_least % \
        "macro clock edges, counted against the SAIF" $edge_error 1 at_most " edges"] {
    if {$sense eq "at_most"} {
        set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
        set limit_text "<= [format %.1f $limit]"
    } else {
        set verdict [expr {$value >= $limit ? "pass" : "FAIL"}]
        set limit_text ">= [format %.1f $limit]"
    }
    if {$verdict eq "FAIL"} { set failed 1 }
    if {$unit eq "%"} {
        set value_text [format %.2f%% $value]
        append limit_text %
    } else {
        set value_text [format %.1f $value]
    }
    lappend lines [format "%-46s %9s %9s  %s" $label $value_text $limit_text $verdict]
}

# Full load and one lane share what stays on with the lanes off, so the lanes beyond the first make up
# their difference.
set lanes $::env(POWER_LANE_COUNT)
if {$lanes > 1} {
    set lane_part [expr {([dict get $full total] - [dict get $figures one_lane total]) / ($lanes - 1)}]
    set shared_part [expr {[dict get $figures one_lane total] - $lane_part}]
    lappend lines ""
    lappend lines [format "The shared part is %.3f mW and each of the %d lanes adds %.3f mW." $shared_part $lanes $lane_part]
}

set report_path $::env(POWER_REPORT)
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    puts "power: FAIL, see $report_path"
    exit 1
}
puts "power: pass"
