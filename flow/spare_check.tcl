# Spare groups, the metal revision's cells and the reach of the groups
# A database keeps the flags that hold the spares; a DEF shows only that they are fixed.

proc centre_of {inst} {
    global units
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Spares that the fixes use, from their list: each listed pin on its listed net, - for an open pin, as the
# last release that lists it leaves it. A group's spare that one fix used may be released by a later one,
# every pin left open, but never used again. The revision's tie-high cells hold no state and may be taken
# again.
set used_pins {}
set used_release {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    set last_release ""
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match release\t* $line] || $line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 5} { fail "used list: a line without release, instance, cell, pin and net: $line"; continue }
        lassign $fields release name cell pin net
        if {$last_release ne "" && [package vcompare $release $last_release] < 0} { fail "used list: release $release after $last_release" }
        set last_release $release
        if {[string match spare_g* $name] && [dict exists $used_release $name] && [dict get $used_release $name] ne $release &&
            $net ne "-"} {
            fail "$name of release [dict get $used_release $name] is used again by release $release ($pin on $net)"
        }
        if {![dict exists $used_release $name]} { dict set used_release $name $release }
        dict set used_pins $name $pin $net
        dict set used_cells $name $cell
    }
    close $channel
    puts "used list: [dict size $used_pins] cells in [file tail $::env(SPARE_USED)], the last of release $last_release"
}

# A listed spare's cell and every signal pin as the list gives them
proc check_used {inst} {
    global used_pins used_cells
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne [dict get $used_cells $name]} { fail "$name is [[$inst getMaster] getName], not as listed" }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$term getMTerm] getName]
        set net [expr {[$term getNet] eq "NULL" ? "-" : [[$term getNet] getName]}]
        if {![dict exists $used_pins $name $pin]} { fail "$name/$pin is not listed"; continue }
        if {$net ne [dict get $used_pins $name $pin]} { fail "$name/$pin is on $net, listed on [dict get $used_pins $name $pin]" }
    }
}

# Spares by group
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_g\d+)_([a-z]+\d+)$} $name -> group member]} {
        dict set groups $group $member $inst
    } elseif {![string match spare_* $name] && ![[$inst getMaster] isBlock]} {
        set signal 0
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { set signal 1; break }
        }
        if {$signal} { lappend logic $inst }
    }
}
if {![info exists groups]} { set groups {} }

# Each group as planned and held
# Every input is on a tie-low net of its own group, every output but the ties' is open, and the cells are
# kept from repair and placement.
set members_planned [expr {[llength $slots] / 4}]
set inputs_planned 0
foreach {member master x row} $slots {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs_planned }
    }
}
set ties_planned [expr {($inputs_planned + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set centroids {}
dict for {group members} $groups {
    foreach {member master x row} $slots {
        if {![dict exists $members $member]} {
            fail "$group has no $member"
        } elseif {[[[dict get $members $member] getMaster] getName] ne $master} {
            fail "$group $member is [[[dict get $members $member] getMaster] getName], not $master"
        }
    }
    set ties 0
    set sx 0.0
    set sy 0.0
    dict for {member inst} $members {
        lassign [centre_of $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        if {$held_flags && ![$inst isDoNotTouch]} { fail "[$inst getName] is not kept from repair" }
        if {$held_flags && [$inst getPlacementStatus] ne "FIRM"} { fail "[$inst getName] is [$inst getPlacementStatus], not FIRM" }
        if {!$held_flags && [$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
        if {[dict exists $used_pins [$inst getName]]} {
            check_used $inst
            continue
        }
        if {[string match low* $member]} {
            incr ties
            if {[[$inst getMaster] getName] ne [lindex $tie_low 0]} { fail "[$inst getName] is no tie-low cell" }
            set net [[$inst findITerm [lindex $tie_low 1]] getNet]
            if {$net eq "NULL"} { fail "[$inst getName] drives nothing"; continue }
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads > $spare_tie_fanout} { fail "[$inst getName] has $loads loads" }
            if {[llength [$net getBTerms]]} { fail "[$inst getName] reaches a port" }
            continue
        }
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            set net [$term getNet]
            if {[$term isOutputSignal]} {
                if {$net ne "NULL"} { fail "[$inst getName]/[[$term getMTerm] getName] drives [$net getName]" }
                continue
            }
            if {$net eq "NULL"} { fail "[$inst getName]/[[$term getMTerm] getName] is open"; continue }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match ${group}_low* [[$driver getInst] getName]]} {
                fail "[$inst getName]/[[$term getMTerm] getName] is on [$net getName], no tie of $group"
            }
        }
    }
    if {$ties != $ties_planned} { fail "$group has $ties tie-low cells, not $ties_planned" }
    set count [dict size $members]
    lappend centroids [list [expr {$sx / $count}] [expr {$sy / $count}] $group]
}
puts "groups: [dict size $groups] of $members_planned cells and $ties_planned ties each"

# Metal revision
# Each bit keeps its own tie-low cell and net, with a tie-high cell beside it.
set revision_bits 0
set revision_set 0
foreach inst [$block getInsts] {
    if {![string match $revision_cells [$inst getName]]} continue
    incr revision_bits
    set bit [regsub {^.*?(\d+)$} [$inst getName] {\1}]
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    if {$held_flags && ![$inst isDoNotTouch]} { fail "revision bit $bit's tie cell is not kept from repair" }
    set high [$block findInst spare_revision$bit]
    if {$high eq "NULL"} { fail "revision bit $bit has no tie-high cell"; continue }
    # A bit that a fix has set is driven by its tie-high cell, as listed, and its tie-low cell drives nothing.
    # A bit that a later fix cleared again is back on its tie-low cell, with the tie-high cell listed open.
    if {[dict exists $used_pins spare_revision$bit]} { check_used $high }
    if {[dict exists $used_pins spare_revision$bit [lindex $tie_high 1]] &&
        [dict get $used_pins spare_revision$bit [lindex $tie_high 1]] ne "-"} {
        set net [[$high findITerm [lindex $tie_high 1]] getNet]
        if {[[$inst findITerm [lindex $tie_low 1]] getNet] ne "NULL"} { fail "revision bit $bit's tie-low cell still drives a net" }
        incr revision_set
    } elseif {[[$high findITerm [lindex $tie_high 1]] getNet] ne "NULL"} {
        fail "spare_revision$bit drives a net"
    }
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} { fail "revision bit $bit drives nothing" }
    lassign [centre_of $inst] x0 y0
    lassign [centre_of $high] x1 y1
    set apart [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$apart > 20.0} { fail [format "spare_revision%s is %.1f um from its bit" $bit $apart] }
}
if {$revision_bits != 4} { fail "$revision_bits metal revision tie cells, not 4" }

# Pins of base cells that the fix moved
set moved_pins 0
dict for {name pins} $used_pins {
    if {[string match spare_* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$name of the used list is missing"; continue }
    dict for {pin listed} $pins {
        set term [$inst findITerm $pin]
        set net [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "-" : [[$term getNet] getName]}]
        if {$net ne $listed} { fail "$name/$pin is on $net, listed on $listed" }
        incr moved_pins
    }
}
if {[dict size $used_pins]} { puts "moved pins: $moved_pins of base cells as listed" }
puts "revision: $revision_bits bits, each with a tie-high cell beside it, $revision_set set by the fixes"

# Grid places
# Each place of the plan's grid holds a group.
set missing 0
foreach centre [lrange $centres 0 [expr {$grid_groups - 1}]] {
    lassign $centre x y
    set found 0
    foreach centroid $centroids {
        lassign $centroid cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $group_width + $group_height} { set found 1; break }
    }
    if {!$found} {
        fail [format "no group at the grid place %.1f %.1f um (%s)" $x $y [region_of $x]]
        incr missing
    }
}
puts "grid: $grid_groups places, $missing without a group"

# Reach
# Manhattan distance from each logic cell to the centre of its nearest group
set worst 0.0
set worst_cell ""
set far 0
set step $spare_distance
foreach centroid $centroids {
    lassign $centroid cx cy
    lappend bucket([expr {int($cx / $step)}],[expr {int($cy / $step)}]) $centroid
}
foreach inst $logic {
    lassign [centre_of $inst] x y
    set bx [expr {int($x / $step)}]
    set by [expr {int($y / $step)}]
    set best 1e9
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            if {![info exists bucket([expr {$bx + $i}],[expr {$by + $j}])]} continue
            foreach centroid $bucket([expr {$bx + $i}],[expr {$by + $j}]) {
                lassign $centroid cx cy
                set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
            }
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell [$inst getName]
    }
    if {$best > $spare_distance} {
        incr far
        if {$far <= 5} { fail [format "%s is %s um from the nearest group" [$inst getName] \
            [expr {$best >= 1e9 ? "more than [expr {2 * $step}]" : [format %.1f $best]}]] }
    }
}
if {$far > 5} { fail "$far logic cells are further than $spare_distance um from every group" }
puts [format "reach: %d logic cells, the furthest %.1f um from a group (%s), limit %.0f um" \
    [llength $logic] $worst $worst_cell $spare_distance]
