# Worst setup slack of the changed units on the placed layout, ideal clocks, slow corner

source flow/settings.tcl
set layout $::env(UNIT_SLACK_LAYOUT)
source flow/read_layout.tcl
estimate_parasitics -placement

report_wns -digits 3
foreach unit {u_averager u_averager.u_update_xy u_averager.u_update_xx u_evaluator.u_datapath} {
    set cells [get_cells -quiet "*$unit.*"]
    if {[llength $cells] == 0} { error "unit_slack: no cells in $unit" }
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $cells -sort_by_slack] 0]
    if {$path eq ""} { error "unit_slack: no timed path into $unit" }
    puts [format "unit %-26s worst setup %8.3f ns  %s" $unit [expr {[$path slack] * 1e9}] [get_full_name [$path endpoint]]]
}
