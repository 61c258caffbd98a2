# Power of the workload runs at the typical corner, on the extracted final layout

source flow/settings.tcl
set power $build/power
file mkdir $power

# Typical views
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    set typ_lib($master) $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $typ_lib($master)]} { set typ_lib($master) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    read_liberty $typ_lib($master)
}

# Energy of an A_CLK edge in each state of {A_MEN, A_WEN, A_REN}, in pJ (pF times V squared)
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
}

# Final layout
read_db $build/final/lsm_final.odb
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads

# Parasitics
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_clocks {}
foreach macro $macros {
    lappend macro_clocks [get_pins [get_full_name $macro]/A_CLK]
}
set cell_pins [get_pins *]
set ports [get_ports *]
set pin_count [expr {[llength $cell_pins] + [llength $ports]}]

# Every "total" of a JSON power report, in W
proc power_totals {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set totals {}
    foreach {- value} [regexp -all -inline {"total": ([-+.0-9eE]+)} $text] {
        lappend totals $value
    }
    return $totals
}

# Workloads
# Each run gives the activity of every net (SAIF) and the states of every macro's enables at its clock edges.
foreach {workload run} [string map {= " "} $::env(POWER_ACTIVITY)] {
    unset_power_activity -pins $cell_pins
    unset_power_activity -input_ports [all_inputs]
    read_saif -scope lsm_tb/dut $run.saif

    set channel [open $run.saif]
    set text [read $channel]
    close $channel
    regexp {\(DURATION ([0-9]+)\)} $text -> duration
    set activity {}
    foreach {- name low high unknown toggles} \
        [regexp -all -inline {\(([^\s()]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)} $text] {
        dict set activity [string map {\\ {}} $name] [list $low $high $toggles]
    }
    unset text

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
    set total_sta [expr {1000.0 * [lindex [power_totals $power/${workload}.json] end]}]
    set macros_sta [expr {1000.0 * [tcl::mathop::+ {*}[power_totals $power/${workload}_macros_sta.json]]}]

    # The timer weighs a macro's clock energy by the duty of each enable as if the enables were independent, but a
    # macro is read or written only in cycles with A_MEN, so its estimate came to about a quarter of the counted
    # energy. The clock pins are therefore taken out of the report and their energy is summed from the counts.
    set_power_activity -pins $macro_clocks -density 0 -duty 0
    report_power -instances $macros -format json -digits 4 > $power/${workload}_macros.json
    set macros_rest [expr {1000.0 * [tcl::mathop::+ {*}[power_totals $power/${workload}_macros.json]]}]
    set channel [open $run.accesses]
    set counted {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^POWER ACCESS lsm_tb\.dut\.(\S+)\.power_macro (\S+) ([0-9]+) ((?:[0-9]+ ?){8})$} $line -> \
            instance master unknown states]} continue
        if {$unknown > 0} { error "power: $workload, $instance has enables at x on $unknown clock edges" }
        set energy 0.0
        foreach count $states state_energy $clock_energy($master) {
            set energy [expr {$energy + $count * $state_energy}]
        }
        dict set counted $instance $energy
    }
    close $channel
    set clock_part 0.0
    foreach macro $macros {
        set instance [get_full_name $macro]
        if {![dict exists $counted $instance]} { error "power: $workload, no access count of $instance" }
        set clock_part [expr {$clock_part + 1000.0 * [dict get $counted $instance] / $duration}]
    }

    set cells [expr {$total_sta - $macros_sta}]
    set macro_power [expr {$macros_rest + $clock_part}]
    dict set figures $workload [dict create window [expr {$duration / 1.0e6}] cells $cells macros $macro_power \
        total [expr {$cells + $macro_power}] macros_sta $macros_sta clock_part $clock_part \
        annotated [expr {100.0 * $annotated / $pin_count}] unknown $unknown_nets]
}

# Table and limits
set lines {}
lappend lines "Power of lsm at the typical corner (1.20 V, 25 C), final layout with extracted wires"
lappend lines ""
lappend lines [format "%-10s %11s %11s %12s %11s %15s %15s" Workload "Window (us)" "Cells (mW)" "Macros (mW)" \
    "Total (mW)" "Annotated pins" "Nets never 0/1"]
set least_annotated 100.0
foreach workload {workload one_lane idle} {
    set row [dict get $figures $workload]
    set least_annotated [expr {min($least_annotated, [dict get $row annotated])}]
    lappend lines [format "%-10s %11.3f %11.3f %12.3f %11.3f %14.2f%% %15d" $workload [dict get $row window] \
        [dict get $row cells] [dict get $row macros] [dict get $row total] [dict get $row annotated] \
        [dict get $row unknown]]
}

lappend lines ""
lappend lines [format "%-10s %21s %21s %21s" Workload "Macros, timer (mW)" "Clock edges (mW)" "Macros, used (mW)"]
foreach workload {workload one_lane idle} {
    set row [dict get $figures $workload]
    lappend lines [format "%-10s %21.3f %21.3f %21.3f" $workload [dict get $row macros_sta] [dict get $row clock_part] \
        [dict get $row macros]]
}

set idle_limit $::env(POWER_IDLE_LIMIT)
set one_lane_limit $::env(POWER_ONE_LANE_LIMIT)
set annotation_limit $::env(POWER_ANNOTATION_LIMIT)
set full [dict get $figures workload]
set idle_ratio [expr {100.0 * [dict get $figures idle cells] / [dict get $full cells]}]
set one_lane_ratio [expr {100.0 * [dict get $figures one_lane total] / [dict get $full total]}]
lappend lines ""
lappend lines [format "%-44s %8s %8s  %s" Check Value Limit Result]
set failed 0
foreach {label value limit sense} [list "idle cells / full-load cells" $idle_ratio $idle_limit at_most \
        "one-lane cells and macros / full-load total" $one_lane_ratio $one_lane_limit at_most \
        "annotated pins, least of the workloads" $least_annotated $annotation_limit at_least] {
    if {$sense eq "at_most"} {
        set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
        set limit_text [format "<= %.1f%%" $limit]
    } else {
        set verdict [expr {$value >= $limit ? "pass" : "FAIL"}]
        set limit_text [format ">= %.1f%%" $limit]
    }
    if {$verdict eq "FAIL"} { set failed 1 }
    lappend lines [format "%-44s %7.2f%% %8s  %s" $label $value $limit_text $verdict]
}

# Full load and one lane share what stays on with the lanes off, so one lane's own part is their difference.
set lane_part [expr {[dict get $full total] - [dict get $figures one_lane total]}]
set shared_part [expr {[dict get $figures one_lane total] - $lane_part}]
lappend lines ""
lappend lines [format "The shared part is %.3f mW and each lane adds %.3f mW. With four lanes, one active lane would draw" \
    $shared_part $lane_part]
lappend lines [format "%.1f%% of full load (an estimate, not checked)." \
    [expr {100.0 * ($shared_part + $lane_part) / ($shared_part + 4 * $lane_part)}]]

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
