# Spare cell groups for metal-only fixes, placed after global placement

source flow/spare_plan.tcl

# Logic cells out of reach
# The plan keeps 20 um inside the distance, for the moves of legalization and for the clock and repair
# buffers that later stages place between the cells.
set reach [expr {$spare_distance - 20.0}]
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
set logic [lsort -real -index 0 [lsort -real -index 1 $logic]]

proc out_of_reach {cells centres} {
    global reach
    foreach centre $centres {
        lassign $centre cx cy
        lappend bucket([expr {int($cx / $reach)}],[expr {int($cy / $reach)}]) $centre
    }
    set left {}
    foreach cell $cells {
        lassign $cell x y
        set bx [expr {int($x / $reach)}]
        set by [expr {int($y / $reach)}]
        set near 0
        foreach key [list $bx,$by [expr {$bx - 1}],$by [expr {$bx + 1}],$by $bx,[expr {$by - 1}] $bx,[expr {$by + 1}] \
                [expr {$bx - 1}],[expr {$by - 1}] [expr {$bx + 1}],[expr {$by - 1}] [expr {$bx - 1}],[expr {$by + 1}] \
                [expr {$bx + 1}],[expr {$by + 1}]] {
            if {![info exists bucket($key)]} continue
            foreach centre $bucket($key) {
                lassign $centre cx cy
                if {abs($x - $cx) + abs($y - $cy) <= $reach} { set near 1; break }
            }
            if {$near} break
        }
        if {!$near} { lappend left $cell }
    }
    return $left
}

# Groups for the cells out of reach
# A group aims at the middle of the cells left within reach of the first such cell, or at that cell itself,
# and takes the nearest usable place on rings around its aim.
proc nearest_usable {x y} {
    global reach
    for {set ring 0} {$ring <= $reach} {set ring [expr {$ring + 5.0}]} {
        foreach {dx dy} [list 0 0 $ring 0 -$ring 0 0 $ring 0 -$ring $ring $ring -$ring $ring $ring -$ring -$ring -$ring] {
            if {[usable [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
        }
    }
    return ""
}

set left [out_of_reach $logic $centres]
while {[llength $left]} {
    lassign [lindex $left 0] x0 y0
    set sx 0.0
    set sy 0.0
    set near 0
    foreach cell $left {
        lassign $cell x y
        if {abs($x - $x0) + abs($y - $y0) > $reach} continue
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr near
    }
    set centre ""
    foreach {x y} [list [expr {$sx / $near}] [expr {$sy / $near}] $x0 $y0] {
        set centre [nearest_usable $x $y]
        if {$centre ne "" && abs([lindex $centre 0] - $x0) + abs([lindex $centre 1] - $y0) <= $reach} break
        set centre ""
    }
    if {$centre eq ""} { error "spares: no place for a group within $reach um of the cell at $x0 $y0" }
    lappend centres $centre
    set left [out_of_reach $left [list $centre]]
}
puts [format "spares: %d groups on a %.1f x %.1f um grid and %d more for cells out of reach" \
    $grid_groups $pitch_x $pitch_y [expr {[llength $centres] - $grid_groups}]]

# Groups
set low_master [$db findMaster [lindex $tie_low 0]]
set low_pin [lindex $tie_low 1]
set number 0
foreach centre $centres {
    set group [format spare_g%03d [incr number]]
    lassign [group_corner {*}$centre] x0 y0
    set inputs {}
    set created {}
    foreach {name master x row} $slots {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$name]
        $inst setLocation [expr {round(($x0 + $x) * $units)}] [expr {round(($y0 + $row * $row_height) * $units)}]
        $inst setPlacementStatus PLACED
        lappend created $inst
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
    }

    # Ties
    for {set first 0; set tie 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout; incr tie} {
        set inst [odb::dbInst_create $block $low_master ${group}_low$tie]
        set net [odb::dbNet_create $block ${group}_tied$tie]
        [$inst findITerm $low_pin] connect $net
        foreach term [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $term connect $net
        }
        set anchor [[lindex $inputs $first] getInst]
        set box [$anchor getBBox]
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus PLACED
        $net setDoNotTouch 1
        lappend created $inst
    }
    foreach inst $created { $inst setDoNotTouch 1 }
}

# Metal revision
# Each revision bit's tie-low cell gets a tie-high cell beside it, which a metal-only fix connects instead.
set high_master [$db findMaster [lindex $tie_high 0]]
set revision_bits 0
foreach inst [$block getInsts] {
    if {![string match $revision_cells [$inst getName]]} continue
    set bit [regsub {^.*?(\d+)$} [$inst getName] {\1}]
    set high [odb::dbInst_create $block $high_master spare_revision$bit]
    set box [$inst getBBox]
    $high setLocation [$box xMax] [$box yMin]
    $high setPlacementStatus PLACED
    $high setDoNotTouch 1
    incr revision_bits
}
if {$revision_bits != 4} { error "spares: $revision_bits metal revision tie cells, not 4" }
global_connect
puts "spares: [llength $centres] groups of [expr {[llength $slots] / 4}] cells and their ties, 4 revision tie-high cells"
