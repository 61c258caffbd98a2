# Electrical margins of the final layout on sign-off's wires

source flow/settings.tcl
set layout $build/final/lsm_final.odb
source flow/read_layout.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_signoff_wires $build/final/wires

# Closest pins
# Slew and load must keep the margins that the ECO's repair aims at, on the wires of each corner as
# sign-off reads them; MARGIN_PCT overrides both. The fanout limit is reported only. The spares' tie nets
# count like any other net.
set required [dict create slew $slew_margin capacitance $cap_margin]
if {[info exists ::env(MARGIN_PCT)]} { set required [dict create slew $::env(MARGIN_PCT) capacitance $::env(MARGIN_PCT)] }
set closest 5
set worst {}
set misses 0
foreach corner {slow fast} {
    with_output_to_variable text {report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -max_count $closest -digits 4 -verbose}
    puts $text
    foreach {check value_name} {slew slew capacitance capacitance} {
        set pattern "Pin (\\S+) \[v^\] \\(corner $corner\\)\\s+max $check\\s+(\[0-9.\]+)\\s+$value_name\\s+(\[0-9.\]+)"
        set found [regexp -all -inline $pattern $text]
        if {[llength $found] != 4 * $closest} {
            error "margins: [expr {[llength $found] / 4}] of $closest $check pins read at $corner"
        }
        foreach {all pin limit value} $found {
            set margin [expr {100.0 * ($limit - $value) / $limit}]
            puts [format "margin %-11s %-5s %6.1f%%  %s (%.4f of %.4f)" $check $corner $margin $pin $value $limit]
            if {$margin < [dict get $required $check]} { incr misses }
            if {![dict exists $worst $check] || $margin < [dict get $worst $check]} { dict set worst $check $margin }
        }
    }
}
dict for {check margin} $worst {
    puts [format "least %s margin %.1f%% (at least %s%%)" $check $margin [dict get $required $check]]
}

# Routing layer between lane 0's macro columns
set lefs {}
foreach master $macro_masters { lappend lefs --lef $macro_lef($master) }
puts [exec python3 flow/metal_use.py --def $build/final/lsm_final.def {*}$lefs --lane 0 --layer Metal4]

if {$misses} { error "margins: $misses pins inside the slew or capacitance margin" }
puts "margins: every slew and load inside its margin"
