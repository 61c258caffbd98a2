# ECO round on the routed layout: repair on the wires as sign-off reads them, then a local reroute of what changed

source flow/settings.tcl
set layout $build/route/lsm_routed.odb
source flow/read_layout.tcl
source flow/regions.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set eco $build/eco
file mkdir $eco

# Rounds
# Hold buffers go in at the far end of a net, so a port buffer can be left driving the whole wire alone,
# and the new wires are only known once routed. A second round repairs slew and load on the extracted
# wires of the first.
foreach eco_round {1 2} {
    # Timing on sign-off's wires
    set_extraction_rules_file $extraction_rules
    read_signoff_wires $eco/wires
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3

    # Cells as they stand
    if {$eco_round == 1} { remove_fillers }
    set before {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }

    # Repair
    # Slew and load go to their margins, setup is repaired only where it misses, and hold goes to its margin.
    global_route -start_incremental
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {[worst_slack -max] < 0} {
        repair_timing -setup
    }
    # The second round's slew repair can speed up a short path again (an input register in lane 1 went from
    # +0.112 to -0.016 ns at sign-off), so hold is repaired again wherever it fell below its margin.
    if {$eco_round == 1 || [worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # Legalization of new and resized cells
    # Every other cell is locked meanwhile, so that the routed wires around it stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of the touched nets
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} continue
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again"
    global_route -end_incremental

    # Detailed route and antennas
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $eco/drc.rpt -verbose 1
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas -report_file $eco/antenna.rpt]
        puts "antenna check, round $round: $violations nets"
        if {$violations == 0} break
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $eco/drc.rpt -verbose 1
    }
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# Save
write_db $eco/lsm_eco.odb
write_def $eco/lsm_eco.def
write_verilog -remove_cells $fill_cells $eco/lsm_eco.v

read_signoff_wires $eco/wires
stage_reports $eco/reports
