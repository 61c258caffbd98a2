# Floorplan stage: outline, rows, tracks, macros, pins, scan flops and power grid

source flow/settings.tcl
source flow/read_design.tcl
set_thread_count $threads

# Cell and macro area in the netlist
set cell_area 0.0
set macro_area 0.0
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $cross_master} { incr lanes }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
if {[dict exists $frozen_cell_um2 $lanes]} {
    set cells [dict get $frozen_cell_um2 $lanes]
} else {
    set cells [expr {$cell_area * $measured_growth}]
}
set core_area [expr {($cells + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect * $core_height / $track_x_pitch) * $track_x_pitch}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: %d lanes, synthesized cells %.0f um2, cell area %.0f um2, macros %.0f um2" \
    $lanes $cell_area $cells $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# Metal1 to Metal5 share one grid, which matches the cells' pins better than the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

# Save
file mkdir $build/floorplan
write_db $build/floorplan/lsm_floorplan.odb
write_def $build/floorplan/lsm_floorplan.def
report_design_area
