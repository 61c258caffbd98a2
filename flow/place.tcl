# Placement stage: global placement, repair and legalization

source flow/settings.tcl
read_liberty $slow_lib
foreach master $macro_masters {
    read_liberty $macro_lib($master)
}
read_db $build/floorplan/lsm_floorplan.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal revision
# Repair would share or rebuild tie cells, so each revision bit's cell and net are held from the start.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $revision_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 1 }
    }
}

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
# Stitching adds a net to every flop, so the placement is refined once more with the chains in.
# Without this pass the stitched layout reached -0.387 ns, with it -0.006 ns.
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Repair
# scan_en and test_mode are freed while repairing, so that their nets get buffer trees like any other.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalization
detailed_placement

# Spares
# The groups go in among legal cells, so that their reach is judged from where the logic stays. NO_SPARES
# leaves them out, for a layout to compare with.
if {![info exists ::env(NO_SPARES)]} {
    source flow/spares.tcl
    detailed_placement
}
check_placement

# Spares and the metal revision's cells stay where they are from here on
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match $revision_cells $name]} { $inst setPlacementStatus FIRM }
}

# Save
file mkdir $build/place
write_db $build/place/lsm_placed.odb
write_def $build/place/lsm_placed.def

source flow/report.tcl
