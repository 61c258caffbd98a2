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

proc congested_gcells {file} {
    if {![file exists $file]} { return 0 }
    set text [read [set channel [open $file]]]
    close $channel
    regexp -all {violation type} $text
}

# Global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion_first.rpt
estimate_parasitics -global_routing
puts "first global route: [congested_gcells $reports/congestion_first.rpt] congested gcells"
report_wns -digits 3
report_tns -digits 3

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Detailed routing waits for a clean global route.
set congested [congested_gcells $reports/congestion.rpt]
puts "global route: $congested congested gcells"
write_db $build/route/lsm_global.odb
if {$congested > 0} {
    error "global route leaves $congested congested gcells, see $reports/congestion.rpt"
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
