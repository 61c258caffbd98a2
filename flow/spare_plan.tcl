# Spare group layout and the grid of places that take a group

source flow/regions.tcl
set db [ord::get_db]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]

# Group layout
# The cells of a group fill spare_rows rows, each cell into the shortest row so far.
set group_cells {}
foreach {kind master count} $spare_group {
    set width [expr {[[$db findMaster $master] getWidth] / double($units)}]
    for {set k 0} {$k < $count} {incr k} { lappend group_cells $kind$k $master $width }
}
set row_end [lrepeat $spare_rows 0.0]
set slots {}
foreach {name master width} $group_cells {
    set row 0
    for {set r 1} {$r < $spare_rows} {incr r} {
        if {[lindex $row_end $r] < [lindex $row_end $row]} { set row $r }
    }
    lappend slots $name $master [lindex $row_end $row] $row
    lset row_end $row [expr {[lindex $row_end $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_end]
set group_height [expr {$spare_rows * $row_height}]

# Places that take a group
# Macros with their halos and the band over each macro column are placement blockages already.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

proc group_corner {x y} {
    global core_x0 core_y0 site_width row_height group_width group_height
    set x0 [expr {$core_x0 + $site_width * round(($x - $group_width / 2 - $core_x0) / $site_width)}]
    set y0 [expr {$core_y0 + $row_height * round(($y - $group_height / 2 - $core_y0) / $row_height)}]
    return [list $x0 $y0]
}

proc usable {x y} {
    global keepouts core_x0 core_y0 core_x1 core_y1 group_width group_height
    lassign [group_corner $x $y] x0 y0
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + $group_height}]
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { return 0 }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Grid
# The pitch is stretched a little so that the grid spans the core evenly.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $grid_rows} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
        if {[usable $x $y]} { lappend centres [list $x $y] }
    }
}
set grid_groups [llength $centres]
