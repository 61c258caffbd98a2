# Routing stage: global route, repair on its wires, antennas, detailed route and fill

source flow/settings.tcl
set layout $build/cts/lsm_cts.odb
source flow/read_layout.tcl
source flow/regions.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set reports $build/route/reports
file mkdir $reports

# Boxes {x0 y0 x1 y1} of the gcells over capacity in a congestion report
proc congested_gcells {file} {
    if {![file exists $file]} { return {} }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

# Global route
# The router writes a congestion report only where it finds congestion, so old reports go first.
file delete -force $reports/congestion_first.rpt $reports/congestion.rpt
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion_first.rpt
estimate_parasitics -global_routing
puts "first global route: [llength [congested_gcells $reports/congestion_first.rpt]] congested gcells"
report_wns -digits 3
report_tns -digits 3

# Repair on global routes
# As after the tree, scan_en and test_mode are free while repairing. Each repair runs only for a miss of
# its own, since it otherwise buffers and resizes nets and paths that meet (about 600 buffers here), and
# the new cells crowd the macro corners. The ECO round takes hold to its margin on extracted wires.
set congestion $reports/congestion_first.rpt
unset_case_analysis [get_ports {test_mode scan_en}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set setup [expr {[worst_slack -max] < 0}]
set hold [expr {[worst_slack -min] < 0}]
puts "global route: $limits slew, capacitance and fanout misses, setup [expr {$setup ? "missed" : "met"}], hold [expr {$hold ? "missed" : "met"}]"
if {$limits || $setup || $hold} {
    global_route -start_incremental
    if {$limits} { repair_design }
    if {$setup} { repair_timing -setup }
    if {$hold} { repair_timing -hold }
    detailed_placement
    global_route -end_incremental
    # The incremental route keeps the first route's congestion markers (GRT-1279), so the routes that
    # detailed routing takes are judged on a fresh global route.
    global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
    set congestion $reports/congestion.rpt
    estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Detailed routing waits for a clean global route.
set congested [congested_gcells $congestion]
puts "global route: [llength $congested] congested gcells"
write_db $build/route/lsm_global.odb
if {[llength $congested]} {
    error "global route leaves [llength $congested] congested gcells, see $congestion"
}

# Antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

# Detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/drc.rpt -verbose 1

# Antennas left after routing
# Each repair moves wires again, so the count is checked after every round.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $reports/antenna.rpt]
    puts "antenna check, round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/drc.rpt -verbose 1
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# Save
# The database is written ahead of extraction, which drops the router's patches.
write_db $build/route/lsm_routed.odb
write_def $build/route/lsm_routed.def

set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_reports $build/route/reports
