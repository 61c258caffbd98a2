# Power of every instance under the workload runs, at the typical corner, for the breakdown by unit and kind

source flow/settings.tcl
set out $::env(POWER_BREAKDOWN_DIR)

source flow/power_views.tcl

set corner [sta::cmd_corner]
set cells [get_cells *]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_clocks {}
foreach macro $macros {
    lappend macro_clocks [get_pins [get_full_name $macro]/A_CLK]
}
set registers [get_cells -filter "ref_name =~ sg13g2_*dfr*"]

set channel [open $::env(POWER_CLOCK_NETS)]
set clock_nets {}
foreach name [split [string trim [read $channel]] \n] {
    dict set clock_nets $name 1
}
close $channel

# Wire and pin capacitance of each clock net, with the share of register clock pins
set channel [open $out/clock_caps.tsv w]
puts $channel "net\twire_pf\tpins_pf\tregister_pins_pf"
foreach name [dict keys $clock_nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    sta::redirect_string_begin
    report_net -digits 6 $net
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]
        || ![regexp {Pin capacitance: ([0-9.]+)} $text -> pins]} {
        error "power_breakdown: no capacitance in the net report of $name"
    }
    set register_pins 0.0
    foreach {- capacitance} [regexp -all -inline -line {^\s*\S+/CLK input \(sg13g2_s?dfr\w*\) ([0-9.]+)} $text] {
        set register_pins [expr {$register_pins + $capacitance}]
    }
    puts $channel "$name\t$wire\t$pins\t$register_pins"
}
close $channel

proc write_instances {path instances corner} {
    set channel [open $path w]
    puts $channel "instance\tinternal_mw\tswitching_mw\tleakage_mw"
    foreach instance $instances {
        lassign [sta::instance_power $instance $corner] internal switching leakage
        puts $channel [format "%s\t%.6e\t%.6e\t%.6e" [string map {\\ {}} [get_full_name $instance]] \
            [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]]
    }
    close $channel
}

set nets [get_nets *]
set workload $::env(POWER_WORKLOAD)
set run $::env(POWER_RUN)
read_saif -scope lsm_tb/dut $run.saif

lassign [saif_nets $run.saif] duration activity

# Every pin of a net takes the net's activity, as in the power analysis. A net never at 0 or 1 is held low.
set annotation {}
foreach net $nets {
    set pins [get_pins -quiet -of_objects $net]
    set name [get_full_name $net]
    if {[llength $pins] == 0 || ![dict exists $activity $name]} continue
    lassign [dict get $activity $name] low high toggles
    set duty [expr {$low + $high == 0 ? 0.0 : double($high) / ($low + $high)}]
    set density [expr {$toggles * 1000.0 / $duration}]
    set_power_activity -pins $pins -density $density -duty $duty
    dict set annotation $name [list $density $duty]
}
unset activity

set channel [open $out/$workload.totals w]
puts $channel "duration_ps $duration"
set design [sta::design_power $corner]
puts $channel "total_sta_mw [expr {1000.0 * [lindex $design 3]}]"
set macros_sta 0.0
foreach macro $macros {
    set macros_sta [expr {$macros_sta + 1000.0 * [lindex [sta::instance_power $macro $corner] 3]}]
}
puts $channel "macros_sta_mw $macros_sta"
close $channel
write_instances $out/$workload.instances.tsv $cells $corner

# Clock nets alone: a register then draws the energy of its clock pin with its data held.
foreach net $nets {
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name] || ![dict exists $annotation $name]} continue
    set_power_activity -pins [get_pins -of_objects $net] -density 0 -duty [lindex [dict get $annotation $name] 1]
}
write_instances $out/$workload.clock_only.tsv $registers $corner

# Macro pins take their activity back.
foreach net [get_nets -of_objects [get_pins -of_objects $macros]] {
    set name [get_full_name $net]
    if {![dict exists $annotation $name]} continue
    lassign [dict get $annotation $name] density duty
    set_power_activity -pins [get_pins -of_objects $net] -density $density -duty $duty
}

# Macro clock pins are taken out last, because their energy comes from the counted accesses. After that change
# the timer recomputes the activity at every call, so only the macros are asked.
set_power_activity -pins $macro_clocks -density 0 -duty 0
write_instances $out/$workload.macros.tsv $macros $corner
puts "power_breakdown: $workload done"
