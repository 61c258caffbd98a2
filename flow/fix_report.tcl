# Paths that the metal fix changes, on sign-off's wires: the alarm registers' inputs and the load settings
# that now also drive the fix, on the base and on the fixed layout alike

source flow/settings.tcl
set layout $::env(FIX_REPORT_LAYOUT)
source flow/read_layout.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_signoff_wires $::env(FIX_REPORT_DIR)/wires

proc slack_of {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
    if {$path eq ""} { return "-" }
    return [format %.3f [expr {[$path slack] * 1e9}]]
}

puts "lane  alarm_setup_slow  alarm_hold_fast  load_setup_slow  load_hold_fast"
for {set lane 0} {$lane < 4} {incr lane} {
    set alarm [get_pins "g_lane\\\[$lane\\\].u_lane.u_gain.alarm_pulse*/D"]
    set load [get_pins "g_lane\\\[$lane\\\].u_lane.u_averager.load_q*/Q"]
    if {[llength $alarm] != 1 || [llength $load] != 1} { error "fix_report: lane $lane's alarm or load register not found" }
    puts [format "%-4d  %16s  %15s  %15s  %14s" $lane \
        [slack_of -path_delay max -scenes slow -to $alarm] [slack_of -path_delay min -scenes fast -to $alarm] \
        [slack_of -path_delay max -scenes slow -from $load] [slack_of -path_delay min -scenes fast -from $load]]
    lappend load_nets [get_nets -of_objects $load]
}

# Loads of the load settings
foreach net $load_nets {
    report_net -digits 3 $net
}
