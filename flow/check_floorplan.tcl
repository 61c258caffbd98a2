# Floorplan check on the placed layout

source flow/settings.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place/lsm_placed.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_def $def
set_thread_count $threads
source flow/regions.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc um {value} {
    global units
    expr {$value / double($units)}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
puts [format "outline: die %.2f x %.2f um, aspect %.3f, %d lanes" $die_width $die_height $ratio $lanes]
if {abs($ratio - $aspect) > 0.01 * $aspect} { fail "die aspect $ratio is not $aspect" }

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $used}] $cell_area $macro_area $core_area]
if {$used > $utilization + $utilization_margin} { fail [format "utilization %.1f%% is above %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]] }

# Region density
set regions [list centre [list $centre_x0 $centre_x1]]
foreach lane $lane_ids {
    lappend regions "lane $lane" [list $lane_x0($lane) $lane_x1($lane)]
}
foreach {name span} $regions {
    lassign $span x0 x1
    set rows 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        set rows [expr {$rows + max(0.0, min($rx1, $x1) - max($rx0, $x0)) * ($ry1 - $ry0)}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
        set middle [expr {($cx0 + $cx1) / 2}]
        if {$middle >= $x0 && $middle < $x1} { set cells [expr {$cells + ($cx1 - $cx0) * ($cy1 - $cy0)}] }
    }
    set density [expr {$rows > 0 ? $cells / $rows : 1.0}]
    puts [format "density: %-7s %7.1f to %7.1f um, %.1f%% of its rows" $name $x0 $x1 [expr {100 * $density}]]
    if {$density > $region_density} { fail [format "%s is %.1f%% full" $name [expr {100 * $density}]] }
}

# Macros
set boxes {}
foreach inst [lsm_macros] {
    set lane [macro_lane $inst]
    set role [macro_role $inst]
    set name "lane $lane $role"
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    dict set boxes [$inst getName] [list $mx0 $my0 $mx1 $my1]
    set want [expr {$role in {REF1 RES1} ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} { fail "$name is [$inst getOrient], not $want" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
    if {$mx0 < $lane_x0($lane) || $mx1 > $lane_x1($lane) || $my0 < $core_y0 || $my1 > $core_y1} { fail "$name lies outside its lane" }
    set middle [expr {($lane_x0($lane) + $lane_x1($lane)) / 2}]
    if {$role eq "REF0" && (($lane_side($lane) eq "west") != ($mx0 + $mx1 < 2 * $middle))} {
        fail "lane $lane macro column is on the side of the centre"
    }
}
puts "macros: [dict size $boxes] in $lanes lanes"
if {[dict size $boxes] != 6 * $lanes} { fail "[dict size $boxes] macros for $lanes lanes" }

# Spacing and pin channels
foreach inst [lsm_macros] {
    lassign [dict get $boxes [$inst getName]] mx0 my0 mx1 my1
    set below [expr {$my0 - $core_y0}]
    set above [expr {$core_y1 - $my1}]
    dict for {other box} $boxes {
        if {$other eq [$inst getName]} continue
        lassign $box ox0 oy0 ox1 oy1
        set gap_x [expr {max($ox0 - $mx1, $mx0 - $ox1)}]
        set gap_y [expr {max($oy0 - $my1, $my0 - $oy1)}]
        if {max($gap_x, $gap_y) < $macro_gap - 0.01} { fail "[$inst getName] and $other are [format %.2f [expr {max($gap_x, $gap_y)}]] um apart" }
        if {$gap_x < 0} {
            if {$oy1 <= $my0} { set below [expr {min($below, $my0 - $oy1)}] }
            if {$oy0 >= $my1} { set above [expr {min($above, $oy0 - $my1)}] }
        }
    }
    set pins_y 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set pins_y [expr {$pins_y + [um [[$term getBBox] yCenter]]}]
        incr count
    }
    set facing [expr {$pins_y / $count < ($my0 + $my1) / 2 ? $below : $above}]
    if {$facing < $pin_channel} { fail "[$inst getName] has its pins [format %.1f $facing] um from the next macro or edge" }
}

# Keep-outs
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    dict for {name box} $boxes {
        lassign $box mx0 my0 mx1 my1
        if {$cx1 > $mx0 - $halo + 0.01 && $cx0 < $mx1 + $halo - 0.01 && $cy1 > $my0 - $halo + 0.01 && $cy0 < $my1 + $halo - 0.01} {
            fail "[$inst getName] lies in the halo of $name"
            incr kept
        }
    }
}
puts "keep-outs: $kept cells within $halo um of a macro"

# Pin sides
set wrong 0
set widths {can_valid 1 can_ref_i 12 can_ref_q 12 can_res_i 12 can_res_q 12 code_atten 6 code_step 4 code_valid 1}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pin [lindex [$term getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} { fail "$name has no placed pin"; incr wrong; continue }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    set edge [expr {$y > $die_height - 1 ? "north" : $y < 1 ? "south" : $x < 1 ? "west" : $x > $die_width - 1 ? "east" : "inside"}]
    set port $name
    set bit 0
    regexp {^([a-z_]+)\\?\[(\d+)\\?\]$} $name -> port bit
    if {[dict exists $widths $port]} {
        set lane [expr {$bit / [dict get $widths $port]}]
        set ok [expr {$edge eq "north" && $x >= $lane_x0($lane) && $x <= $lane_x1($lane)}]
    } elseif {[string match ahb_* $port] || $port in {irq test_mode}} {
        set ok [expr {$edge eq "south" && $x >= $centre_x0 && $x <= $centre_x1}]
    } else {
        set ok [expr {$edge eq "west"}]
    }
    if {!$ok} { fail "$name is on the $edge edge at [format %.1f $x] um"; incr wrong }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "$name is on $layer"; incr wrong }
}
puts "pins: [llength [$block getBTerms]] ports, $wrong misplaced"

# Routing layers
if {$signal_layers ne "Metal2-Metal5" || $clock_layers ne "Metal2-Metal5"} { fail "signal layers $signal_layers, clock layers $clock_layers" }
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getName] eq "TopMetal2"} { fail "[$net getName] has wires on TopMetal2"; break }
            }
        }
    }
}

# Supply taps
set middle_y [expr {$die_height / 2}]
for {set k 0} {$k < $taps} {incr k} {
    set x [expr {(2 * $k + 1) * $die_width / (2 * $taps)}]
    foreach supply {VDD VSS} side {-1 1} {
        set want [expr {$x + $side * ($top_spacing + $top_width) / 2}]
        set found 0
        foreach wire [[$block findNet $supply] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $top_layer} continue
                lassign [box_um $shape] sx0 sy0 sx1 sy1
                if {$sx0 <= $want && $sx1 >= $want && $sy0 <= $middle_y && $sy1 >= $middle_y} { set found 1 }
            }
        }
        if {!$found} { fail "no $supply strap on $top_layer at the tap x = [format %.2f $want] um" }
    }
}
puts "taps: $taps a rail at x = (2k+1) W/12, y = [format %.2f $middle_y] um"

# Macro supply pins
set unreached 0
foreach inst [lsm_macros] {
    lassign [dict get $boxes [$inst getName]] mx0 my0 mx1 my1
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL"} { fail "[$inst getName]/[[$term getMTerm] getName] is unconnected"; incr unreached; continue }
        set straps {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $strap_layer} continue
                lassign [box_um $shape] sx0 sy0 sx1 sy1
                if {$sx1 > $mx0 && $sx0 < $mx1 && $sy1 > $my0 && $sy0 < $my1} { lappend straps [list $sx0 $sy0 $sx1 $sy1] }
            }
        }
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            lassign [box_um $rect] px0 py0 px1 py1
            set crossed 0
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx1 > $px0 && $sx0 < $px1 && $sy1 > $py0 && $sy0 < $py1} { set crossed 1; break }
            }
            if {!$crossed} {
                incr unreached
                if {$unreached <= 10} { fail "[$inst getName]/[[$term getMTerm] getName] stripe at x = [format %.2f $px0] has no $strap_layer strap" }
            }
        }
    }
}
puts "supply pins: $unreached macro supply stripes without a strap"

# Spares
source flow/spare_plan.tcl
set held_flags 0
source flow/spare_check.tcl

if {$failures} {
    puts "floorplan check: $failures failures in $def"
    exit 1
}
puts "floorplan check: pass ($def)"
