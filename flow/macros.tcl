# Macro columns of each lane

source flow/regions.tcl

foreach inst [lsm_macros] {
    set macro([macro_lane $inst],[macro_role $inst]) $inst
}
set roles {REF0 REF1 RES0 RES1 S_XY S_XX}
foreach lane $lane_ids {
    foreach role $roles {
        if {![info exists macro($lane,$role)]} { error "lane $lane has no $role macro" }
    }
}

proc size_of {inst} {
    global units
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# Place on the site and row grid, lower left corner given. The corner snaps down and to the left, or to
# the right with ceil, so that a gap measured from a placed neighbour never shrinks.
proc put {inst x y orient {snap floor}} {
    global core_x0 core_y0 track_x_pitch row_height
    set sites [expr {($x - $core_x0) / $track_x_pitch}]
    set sites [expr {$snap eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    set x [expr {$core_x0 + $sites * $track_x_pitch}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# Stack a column from the north band down and return the box of each macro.
proc stack {x roles gaps} {
    global macro lane core_y1 north_band
    set top [expr {$core_y1 - $north_band}]
    set placed {}
    foreach role $roles gap $gaps {
        lassign [size_of $macro($lane,$role)] width height
        set orient [expr {$role in {REF1 RES1} ? "MX" : "R0"}]
        lassign [put $macro($lane,$role) $x [expr {$top - $height}] $orient] px py
        dict set placed $role [list $px $py [expr {$px + $width}] [expr {$py + $height}]]
        set top [expr {$py - $gap}]
    }
    return $placed
}

# Columns
# The macro column stands on the side of the lane away from the centre. REF0 and REF1 face the first channel,
# RES0 and RES1 the second, and S_xy and S_xx the south channel.
set placed {}
foreach lane $lane_ids {
    lassign [size_of $macro($lane,REF0)] column_width
    lassign [size_of $macro($lane,S_XX)] power_width
    if {$lane_side($lane) eq "west"} {
        set outer [expr {$lane_x0($lane) + $halo}]
        set inner [expr {$outer + $column_width + $column_gap + $track_x_pitch}]
    } else {
        set outer [expr {$lane_x1($lane) - $halo - $column_width}]
        set inner [expr {$outer - $column_gap - $column_width}]
    }
    if {$lanes > 2} {
        set column [stack $outer {REF0 REF1 RES0 RES1 S_XY} [list $channel $macro_gap $channel $macro_gap 0]]
        lassign [dict get $column S_XY] sx sy sx1
        if {$lane_side($lane) eq "west"} {
            lassign [put $macro($lane,S_XX) [expr {$sx1 + $macro_gap}] $sy R0 ceil] px py
        } else {
            lassign [put $macro($lane,S_XX) [expr {$sx - $macro_gap - $power_width}] $sy R0] px py
        }
        dict set column S_XX [list $px $py [expr {$px + $power_width}] [expr {$py + [lindex [size_of $macro($lane,S_XX)] 1]}]]
    } else {
        # Two lanes leave a core too low for one column, so each lane gets two.
        set column [stack $outer {REF0 REF1 S_XY} [list $channel $macro_gap 0]]
        set second [stack $inner {RES0 RES1 S_XX} [list $channel $macro_gap 0]]
        if {$lane_side($lane) eq "east"} {
            set shift [expr {$column_width - $power_width}]
            lassign [dict get $second S_XX] px py
            lassign [put $macro($lane,S_XX) [expr {$px + $shift}] $py R0] px py
            dict set second S_XX [list $px $py [expr {$px + $power_width}] [expr {$py + [lindex [size_of $macro($lane,S_XX)] 1]}]]
        }
        set column [dict merge $column $second]
    }
    dict set placed $lane $column
}

# Halos
# The rows are cut around each macro and its halo, and a hard blockage over the same box keeps global
# placement out of it too, so that legalization has nothing to move out.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [lsm_macros] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [$box xMin] / double($units) - $halo)}] [expr {max($core_y0, [$box yMin] / double($units) - $halo)}] \
        [expr {min($core_x1, [$box xMax] / double($units) + $halo)}] [expr {min($core_y1, [$box yMax] / double($units) + $halo)}]]
}

# North band over the column
# With one column a lane the macros block Metal2 to Metal4 over the whole stack, so a cell above the column
# reaches the channels only round the column's end. The band over the column is kept free of cells, and the
# lane's pins and input registers stand over the logic column.
if {$lanes > 2} {
    foreach lane $lane_ids {
        lassign [dict get $placed $lane REF0] x0 y0 x1 y1
        create_blockage -region [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] $core_y1]
    }
}

foreach lane $lane_ids {
    dict for {role box} [dict get $placed $lane] {
        puts [format "macro lane %d %-5s %-28s %-4s at %8.2f %8.2f" $lane $role [[$macro($lane,$role) getMaster] getName] \
            [$macro($lane,$role) getOrient] {*}[lrange $box 0 1]]
    }
}
