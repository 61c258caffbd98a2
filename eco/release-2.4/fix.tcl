# Metal-only fix of release 2.3: the capture's valid pin register takes a sample only while its lane is enabled
#
# Release 2.3's cells stay as placed. Spare cells and tie cells take new connections, only the changed nets are
# routed again, and every other wire is held as it was by making it a special wire for the route.

source flow/settings.tcl
set fix $build/fix
file mkdir $fix
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_def $::env(FIX_START_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Layers that the fix leaves as they are
set held_metals {Metal4 Metal5 TopMetal1 TopMetal2}
set fix_layers Metal1-Metal3
# A spare buffer drives at most this far (Manhattan), so long nets get repeaters from the spare groups. The
# register whose output a fix taps drives only its own loads and the nearest spare buffer, since a long wire
# on a small flip-flop's output breaks the slew margin (12.4% on lane 3's load setting at 428 um).
set repeater_reach 600.0
set register_reach 100.0
# A branch of a buffer tree (enable, reset, scan enable) may be joined this far from the new pin.
set tree_reach 250.0
# The Liberty fanout limit, which every net that the fix joins keeps
set fanout_limit 8


# Spares that an earlier fix used, from its used-spare list; none of them is taken again
set earlier {}
set channel [open $::env(FIX_START_USED)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match instance\t* $line] || $line eq ""} continue
    dict set earlier [lindex [split $line \t] 0] 1
}
close $channel

proc centre {inst} {
    global units
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Shapes of a net's wire, in database units: {via VIA X Y X0 Y0 X1 Y1} with the via's origin and box, or
# {wire LAYER X0 Y0 X1 Y1}
proc wire_shapes {wire} {
    set found {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend found [list via $via {*}[$shape getViaXY] {*}$box]
        } else {
            lappend found [list wire [$shape getTechLayer] {*}$box]
        }
    }
    return $found
}

# Layers that a net's wire touches: metals by name, vias by their upper metal
proc wire_layers {net} {
    set wire [$net getWire]
    set layers {}
    if {$wire eq "NULL"} { return $layers }
    foreach item [wire_shapes $wire] {
        lassign $item kind object
        set layer [expr {$kind eq "via" ? [$object getTopLayer] : $object}]
        dict set layers [$layer getName] 1
    }
    return [dict keys $layers]
}

proc on_held_layers {net} {
    global held_metals
    foreach layer [wire_layers $net] {
        if {$layer in $held_metals} { return 1 }
    }
    return 0
}

proc mark {net} {
    global changed
    if {$net ne "NULL" && [lsearch -exact $changed [$net getName]] < 0} { lappend changed [$net getName] }
}

proc attach {inst pin net} {
    global moved
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "fix: [$inst getName] has no pin $pin" }
    if {![string match spare_* [$inst getName]]} { lappend moved [list $inst $pin] }
    mark [$term getNet]
    $term disconnect
    $term connect $net
    mark $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "fix: net $name exists" }
    return $net
}

# Wires over the spares
# The base's router ran wires over the spares, whose pins were then tied or open. A spare pin is taken only
# where some place on it leaves room for a Via1 and its Metal2 pad beside the other nets' wires. The ties
# of the spare's own group are routed anew, so they do not count.
set bin_um 20.0
set spare_boxes {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    for {set i [expr {int([$box xMin] / $units / $bin_um)}]} {$i <= int([$box xMax] / $units / $bin_um)} {incr i} {
        for {set j [expr {int([$box yMin] / $units / $bin_um)}]} {$j <= int([$box yMax] / $units / $bin_um)} {incr j} {
            lappend spare_bin($i,$j) $inst
        }
    }
}
set blocking_layers {Metal1 Metal2 Via1}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(spare_g\d+)_low\d+$} [[$driver getInst] getName] -> group] &&
        ![on_held_layers $net]} {
        set tie_of([$net getName]) $group
    }
    foreach item [wire_shapes $wire] {
        lassign $item kind object
        if {$kind eq "via"} {
            if {[[$object getBottomLayer] getName] ne "Metal1"} continue
            set layer Via1
            set box [lrange $item 4 7]
        } else {
            set layer [$object getName]
            if {$layer ni $blocking_layers} continue
            set box [lrange $item 2 5]
        }
        lassign $box x0 y0 x1 y1
        for {set i [expr {int($x0 / $units / $bin_um)}]} {$i <= int($x1 / $units / $bin_um)} {incr i} {
            for {set j [expr {int($y0 / $units / $bin_um)}]} {$j <= int($y1 / $units / $bin_um)} {incr j} {
                if {[info exists spare_bin($i,$j)]} { lappend wire_bin($i,$j) [list [$net getName] $layer $box] }
            }
        }
    }
}

# Room for a Via1 on a pin: a point of the pin whose pads keep spacing from the other wires. The ties of
# the spare's own group do not count, since a used group's ties are routed anew. The distances are the
# pad's half width and the layer's spacing in um.
set pad_clearance [expr {int(0.36 * $units)}]
set cut_clearance [expr {int(0.33 * $units)}]
proc pin_has_room {term} {
    global wire_bin bin_um units pad_clearance cut_clearance tie_of
    set group [regsub {_[a-z]+\d+$} [[$term getInst] getName] {}]
    set box [$term getBBox]
    set near {}
    for {set i [expr {int([$box xMin] / $units / $bin_um) - 1}]} {$i <= int([$box xMax] / $units / $bin_um) + 1} {incr i} {
        for {set j [expr {int([$box yMin] / $units / $bin_um) - 1}]} {$j <= int([$box yMax] / $units / $bin_um) + 1} {incr j} {
            if {[info exists wire_bin($i,$j)]} { lappend near {*}$wire_bin($i,$j) }
        }
    }
    set step [expr {int(0.05 * $units)}]
    foreach geometry [$term getGeometries] {
        lassign $geometry pin_layer shape
        for {set x [$shape xMin]} {$x <= [$shape xMax]} {incr x $step} {
            for {set y [$shape yMin]} {$y <= [$shape yMax]} {incr y $step} {
                set free 1
                foreach item $near {
                    lassign $item name layer rect
                    if {[info exists tie_of($name)] && $tie_of($name) eq $group} continue
                    set gap [expr {$layer eq "Via1" ? $cut_clearance : $pad_clearance}]
                    lassign $rect x0 y0 x1 y1
                    if {$x > $x0 - $gap && $x < $x1 + $gap && $y > $y0 - $gap && $y < $y1 + $gap} { set free 0; break }
                }
                if {$free} { return 1 }
            }
        }
    }
    return 0
}

proc has_room {inst pins} {
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [on_held_layers $net]} { return 0 }
        if {![pin_has_room [$inst findITerm $pin]]} { return 0 }
    }
    return 1
}

# A used spare's group has its ties routed anew.
proc use {inst} {
    global used block tie_of
    lappend used [$inst getName]
    set group [regsub {_[a-z]+\d+$} [$inst getName] {}]
    foreach name [array names tie_of] {
        if {$tie_of($name) eq $group} { mark [$block findNet $name] }
    }
}

# The free spare of a kind (mux, buf, ...) nearest a point, with room at the pins that the fix joins; a
# spare is free while its output is open.
proc take_spare {kind point pins} {
    global block used earlier
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_g\\d+_${kind}\\d+\$" $name] || $name in $used || [dict exists $earlier $name]} continue
        set open 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set open 0 }
        }
        if {$open} { lappend candidates [list $inst [distance [centre $inst] $point]] }
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        set inst [lindex $candidate 0]
        if {[has_room $inst $pins]} {
            use $inst
            return $inst
        }
        puts "fix: [$inst getName] has no room for a via at [join $pins {, }]"
    }
    error "fix: no free spare $kind with room"
}

# Drive a sink pin from a net, through spare buffers wherever the way is longer than their reach. The first
# buffer is the free one nearest the net's driver, and each later one the free one that gets nearest the sink
# while within reach of the last driver.
proc drive_from {net sink pin tag} {
    global block used earlier repeater_reach register_reach
    set here [centre [[$net getFirstOutput] getInst]]
    set target [centre $sink]
    set count 0
    while {[distance $here $target] > ($count ? $repeater_reach : $register_reach)} {
        set candidates {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp {^spare_g\d+_buf\d+$} $name] || $name in $used || [dict exists $earlier $name]} continue
            if {[[$inst findITerm X] getNet] ne "NULL"} continue
            set point [centre $inst]
            if {$count == 0} {
                lappend candidates [list $inst [distance $here $point]]
            } elseif {[distance $here $point] <= $repeater_reach && [distance $point $target] < [distance $here $target]} {
                lappend candidates [list $inst [distance $point $target]]
            }
        }
        set buffer ""
        foreach candidate [lsort -real -index 1 $candidates] {
            if {[has_room [lindex $candidate 0] {A X}]} { set buffer [lindex $candidate 0]; break }
            puts "fix: [[lindex $candidate 0] getName] has no room for a via at A, X"
        }
        if {$buffer eq ""} { error [format "fix: no spare buffer for %s from %.1f %.1f um" $tag {*}$here] }
        use $buffer
        attach $buffer A $net
        set net [new_net fix_${tag}_[incr count]]
        attach $buffer X $net
        set here [centre $buffer]
        puts [format "fix: %s drives %s at %.1f %.1f um" [$buffer getName] $tag {*}$here]
    }
    attach $sink $pin $net
}

# The net of a register's output tree, through buffers, inverters and delay cells, that carries the register's
# own value (an even number of inversions, or an odd one with want 1) below the held layers, with room for one
# more load within the Liberty fanout limit, with a pin nearest a point, and that distance
proc nearest_in_tree {net point {want 0}} {
    global fanout_limit
    set tree [list [list $net 0]]
    set best ""
    for {set i 0} {$i < [llength $tree]} {incr i} {
        lassign [lindex $tree $i] net inverted
        set reach 1e9
        foreach term [$net getITerms] {
            set reach [expr {min($reach, [distance [centre [$term getInst]] $point])}]
            if {[$term isOutputSignal]} continue
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$term getInst] getMaster] getName] -> kind]} {
                set output [[$term getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} { lappend tree [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]] }
            }
        }
        set room [expr {[llength [$net getITerms]] <= $fanout_limit}]
        if {$inverted == $want && $room && ![on_held_layers $net] && ($best eq "" || $reach < [lindex $best 1])} { set best [list $net $reach] }
    }
    return $best
}

# The first net up a tree of buffers and inverters from a net, and the number of inversions between them
proc tree_root {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
    }
    return [list $net $inverted]
}

# The clock gate cell that a clock net comes from through the tree's buffers, or none
proc clock_gate_of {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The leaf of a clock gate nearest a point, below the held layers, whose driver has room for one more sink
# within the Liberty fanout limit
proc leaf_with_room {gate point} {
    global block fanout_limit
    set best ""
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$sinks + 1 > $fanout_limit || [on_held_layers $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set reach [distance [centre [$driver getInst]] $point]
        if {$best ne "" && $reach >= [lindex $best 1]} continue
        if {[clock_gate_of $net] ne $gate} continue
        set best [list $net $reach]
    }
    return [lindex $best 0]
}

# Spares at which an earlier try of the route could not close
set excluded {}
if {[file exists $fix/excluded.txt]} {
    set channel [open $fix/excluded.txt]
    set excluded [split [string trim [read $channel]] \n]
    close $channel
}
if {[llength $excluded]} { puts "fix: [llength $excluded] spares give way: [join $excluded {, }]" }

# The fix
proc make_fix {} {
    global block changed used excluded units moved released tree_reach lifted fix_layers
    set changed {}
    set lifted {}
    set moved {}
    set released {}
    set used $excluded
    # Valid pin register of each lane
    # A sample counts only if in_enabled, a new register beside in_valid that loads the lane's enable, is set
    # too. The spare flip-flop nearest the driver of the leaf of in_valid's clock gate that has room for one
    # more sink nearest in_valid takes that leaf, the enable from the nearest net of the lane's enable tree
    # (through buffers and inverter pairs from enable_q, since the register resets to 0), in_valid's reset
    # and scan enable, and joins the scan chain right after in_valid. A spare multiplexer with A0 on its tie-low gives X = in_enabled ? in_valid : 0 to every
    # functional load of in_valid, whose scan successor stays on the register itself.
    for {set lane 0} {$lane < 4} {incr lane} {
        set valid_net [$block findNet "g_lane\[$lane\].u_lane.u_capture.in_valid"]
        set enable_net [$block findNet "g_lane\[$lane\].u_lane.enable_q"]
        if {$valid_net eq "NULL" || $enable_net eq "NULL"} { error "fix: lane $lane has no valid or enable register" }
        set register [[$valid_net getFirstOutput] getInst]
        set here [centre $register]
        set loads {}
        set successor ""
        foreach term [$valid_net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[[$term getMTerm] getName] eq "SCD"} {
                set successor [$term getInst]
            } else {
                lappend loads $term
            }
        }
        if {$successor eq ""} { error "fix: lane $lane's valid register has no scan successor" }
        # The reset and scan enable come from the nets of in_valid's trees nearest it below the held layers.
        foreach name {CLK RESET_B SCE} {
            set pin_net($name) [[$register findITerm $name] getNet]
            if {$name eq "CLK"} continue
            lassign [tree_root $pin_net($name)] root inverted
            set branch [nearest_in_tree $root $here $inverted]
            if {$branch eq "" || [lindex $branch 1] > $tree_reach} { error "fix: lane $lane has no $name net near its valid register below the held layers" }
            set pin_net($name) [lindex $branch 0]
        }
        # Lane 1's valid register drives only an inverter and its scan successor, but on Metal4, and every net
        # into or out of it below the held layers is out of reach. That one net is routed anew on Metal1 to
        # Metal3, so its Via3 and Metal4 shapes go.
        if {[on_held_layers $valid_net]} {
            lappend lifted [$valid_net getName]
            puts "fix: lane $lane's valid register output runs on [join [lsort [wire_layers $valid_net]] {, }] and is routed anew on $fix_layers"
        }

        set select [nearest_in_tree $enable_net $here]
        if {$select eq ""} { error "fix: lane $lane's enable tree has no net below the held layers" }
        lassign $select enable_branch reach
        if {$reach > $tree_reach} { error [format "fix: lane %d's enable tree comes no nearer than %.1f um" $lane $reach] }
        set gate [clock_gate_of $pin_net(CLK)]
        if {$gate eq ""} { error "fix: lane $lane's valid register is on no clock gate" }
        set leaf [leaf_with_room $gate $here]
        if {$leaf eq ""} { error "fix: no leaf of $gate near lane $lane's valid register has room" }

        set flop [take_spare flop [centre [[$leaf getFirstOutput] getInst]] {D SCD SCE CLK RESET_B Q}]
        # The multiplexer takes the free one nearest the middle of in_valid, the new flip-flop and in_valid's
        # functional loads, so that no output of a small flip-flop runs far on its own.
        set points [list $here [centre $flop]]
        foreach term $loads { lappend points [centre [$term getInst]] }
        set middle [list 0.0 0.0]
        foreach point $points {
            lset middle 0 [expr {[lindex $middle 0] + [lindex $point 0] / [llength $points]}]
            lset middle 1 [expr {[lindex $middle 1] + [lindex $point 1] / [llength $points]}]
        }
        set mux [take_spare mux $middle {A1 S X}]
        set enabled [new_net fix_enabled_$lane]
        set sample [new_net fix_sample_$lane]
        attach $flop CLK $leaf
        attach $flop RESET_B $pin_net(RESET_B)
        attach $flop SCE $pin_net(SCE)
        attach $flop D $enable_branch
        attach $flop SCD $valid_net
        attach $flop Q $enabled
        attach $successor SCD $enabled
        attach $mux S $enabled
        attach $mux A1 $valid_net
        attach $mux X $sample
        foreach term $loads {
            attach [$term getInst] [[$term getMTerm] getName] $sample
        }
        puts [format "fix: lane %d, %s beside %s (%.1f um) on %s of %s, D on %s (%.1f um), scan before %s; %s drives %d loads" \
            $lane [$flop getName] [$register getName] [distance [centre $flop] $here] [$leaf getName] [$gate getName] \
            [$enable_branch getName] $reach [$successor getName] [$mux getName] [llength $loads]]
    }

    # Metal revision 2
    # Bit 0 goes back to its tie-low cell, which release 2.3 left open, and bit 1's loads move from its
    # tie-low cell to the tie-high cell beside it.
    set high [$block findInst spare_revision0]
    set bit_net [[$high findITerm L_HI] getNet]
    if {$bit_net eq "NULL" || [on_held_layers $bit_net]} { error "fix: revision bit 0 is not on its tie-high cell below the held layers" }
    mark $bit_net
    [$high findITerm L_HI] disconnect
    lappend released spare_revision0
    attach [$block findInst u_regs.u_revision.u_bit0] L_LO $bit_net

    set low [$block findInst u_regs.u_revision.u_bit1]
    set high [$block findInst spare_revision1]
    set bit_net [[$low findITerm L_LO] getNet]
    if {[on_held_layers $bit_net]} { error "fix: revision bit 1 runs on held layers" }
    mark $bit_net
    [$low findITerm L_LO] disconnect
    lappend moved [list $low L_LO]
    attach $high L_HI $bit_net
    lappend used spare_revision1

    # Every net that changed must lie below the held layers, and is routed anew.
    foreach name $changed {
        set net [$block findNet $name]
        if {[on_held_layers $net] && $name ni $lifted} { error "fix: changed net $name runs on held layers" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "fix: [llength $used] spares used, [llength $changed] nets changed"

    # Hold every other wire
    # Each routed net becomes special for this route, with its shapes as special wires, so that neither router
    # moves it. Only the changed nets' routes leave this session.
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        foreach item [wire_shapes $wire] {
            lassign $item kind object
            if {$kind eq "via"} {
                odb::dbSBox_create $special $object {*}[lrange $item 2 3] NONE
            } else {
                odb::dbSBox_create $special $object {*}[lrange $item 2 5] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "fix: $held nets held"

    set used [lrange $used [llength $excluded] end]
}

# The fix's connections, as made here, for the spare check of the fixed layout: every signal pin of each used
# spare, and each pin of a base cell that the fix moved, with its net (- where it is left open)
proc pin_rows {inst pins} {
    set rows {}
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[[$term getMTerm] getSigType] in {POWER GROUND} || ($pins ne "*" && $pin ni $pins)} continue
        set net [expr {[$term getNet] eq "NULL" ? "-" : [[$term getNet] getName]}]
        lappend rows "[$inst getName]\t[[$inst getMaster] getName]\t$pin\t$net"
    }
    return $rows
}

proc write_used {path} {
    global block used moved released
    set rows {}
    foreach name [lsort [concat $used $released]] { lappend rows {*}[pin_rows [$block findInst $name] *] }
    foreach item [lsort -unique -command {apply {{a b} {string compare "[[lindex $a 0] getName]/[lindex $a 1]" "[[lindex $b 0] getName]/[lindex $b 1]"}}} $moved] {
        lassign $item inst pin
        lappend rows {*}[pin_rows $inst [list $pin]]
    }
    set channel [open $path w]
    puts $channel "# Spare cells used or released by the metal fix of release 2.4, and the pins of other cells that it moved, generated by flow/fix.tcl; - marks an open pin"
    puts $channel "instance\tcell\tpin\tnet"
    puts $channel [join $rows \n]
    close $channel
}

# Route the changed nets
# Metal1 is open to the route, because the base's wires over a spare can leave a pin no way up. Where the
# route cannot close at a spare, that spare is listed to give way, and make runs the fix again without it.
# The router's own options come from the tools' settings.
make_fix
write_used $fix/lsm_spares_used.tsv
set_routing_layers -signal $fix_layers
global_route -critical_nets_percentage 0 -congestion_report_file $fix/congestion.rpt -verbose
set route_options [expr {[info exists ::env(FIX_ROUTE_OPTIONS)] ? $::env(FIX_ROUTE_OPTIONS) : ""}]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $fix/drc_scratch.rpt \
    -verbose 1 {*}$route_options
set channel [open $fix/drc_scratch.rpt]
set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $channel]]
close $channel
if {[llength $boxes]} {
    set before [llength $excluded]
    foreach {match x0 y0 x1 y1} $boxes {
        foreach name $used {
            set box [[$block findInst $name] getBBox]
            if {[$box xMin] / double($units) < $x1 + 2.0 && [$box xMax] / double($units) > $x0 - 2.0 &&
                [$box yMin] / double($units) < $y1 + 2.0 && [$box yMax] / double($units) > $y0 - 2.0 &&
                [string match spare_g* $name] && [lsearch -exact $excluded $name] < 0} {
                lappend excluded $name
                puts "fix: $name gives way"
            }
        }
    }
    if {[llength $excluded] == $before} { error "fix: violations away from the spares, see $fix/drc_scratch.rpt" }
    set channel [open $fix/excluded.txt w]
    puts $channel [join $excluded \n]
    close $channel
    error "fix: the route leaves violations at [expr {[llength $excluded] - $before}] spares, see $fix/drc_scratch.rpt"
}

# Only the changed nets' routes leave this session, so the held wires go before the DEF is written.
foreach net [$block getNets] {
    if {![$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $fix/scratch.def

# Lists for the splice and the records
set channel [open $fix/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
set channel [open $fix/used_spares.txt w]
puts $channel [join $used \n]
close $channel
