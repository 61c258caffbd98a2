# Scan chains stitched by location after the first global placement

source flow/regions.tcl

set chain_count 20
set centre_chains 4
set lane_chains [expr {($chain_count - $centre_chains) / $lanes}]
set chain_limit 1400

# First stages are the meta registers of lsm_sync and lsm_reset_sync
set first_stage {\.meta(\\?\[[0-9]+\\?\])?($|\$)}

# Scan flops by clock and region
array set groups {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "hclk"} {
        lappend groups(hclk) $inst
    } elseif {$clock eq "clk"} {
        lappend groups([region_of $flop_x($inst)]) $inst
    } else {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    incr flop_count
}

# Chain plan, west to east
# The fabric clock feeds only the bridge, so its flops take one of the centre chains whatever their place.
set plan {}
foreach lane $lane_ids {
    if {$lane_side($lane) eq "west"} { lappend plan lane$lane $lane_chains }
}
lappend plan centre [expr {$centre_chains - 1}] hclk 1
foreach lane $lane_ids {
    if {$lane_side($lane) eq "east"} { lappend plan lane$lane $lane_chains }
}

proc sorted_by {coordinate flops} {
    upvar #0 flop_$coordinate place
    set pairs [lmap flop $flops { list $place($flop) $flop }]
    lmap pair [lsort -real -index 0 $pairs] { lindex $pair 1 }
}

proc split_even {flops count} {
    set total [llength $flops]
    set parts {}
    for {set k 0} {$k < $count} {incr k} {
        lappend parts [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    }
    return $parts
}

# Serpentine order
# Strips run east and west in turn, an even number of them, so a chain starts and ends at the west end of
# its band, nearest the scan pins. A strip of sqrt(3 A / n) is where the steps along x and across the strip
# cost about the same.
proc serpentine {flops} {
    global flop_x flop_y
    set xs [lmap flop $flops { set flop_x($flop) }]
    set ys [lmap flop $flops { set flop_y($flop) }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strip [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set strips [expr {max(2, 2 * round($height / (2 * $strip)))}]
    set order {}
    set k 0
    foreach part [split_even [sorted_by y $flops] $strips] {
        set part [sorted_by x $part]
        lappend order {*}[expr {$k % 2 ? [lreverse $part] : $part}]
        incr k
    }
    return $order
}

set chains {}
foreach {group count} $plan {
    if {![info exists groups($group)]} { error "no scan flops in $group" }
    foreach band [split_even [sorted_by y $groups($group)] $count] {
        set order [serpentine $band]

        # A chain must not end on a synchronizer's first stage, so the last other flop is moved to the end.
        if {[regexp $first_stage [[lindex $order end] getName]]} {
            for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
                if {![regexp $first_stage [[lindex $order $k] getName]]} break
            }
            set moved [lindex $order $k]
            set order [concat [lreplace $order $k $k] [list $moved]]
        }
        lappend chains [list $group $order]
    }
}
if {[llength $chains] != $chain_count} { error "[llength $chains] chains planned, not $chain_count" }

proc pin_place {port} {
    global units
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc q_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Stitch
set index 0
set total_wire 0.0
set old_outputs {}
puts [format "%-5s %-7s %-6s %8s  %s" chain group flops wire last]
foreach chain $chains {
    lassign $chain group order
    if {[llength $order] > $chain_limit} { error "chain $index of $group has [llength $order] flops" }

    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    lassign [pin_place $port] previous_x previous_y
    set wire 0.0
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [q_net $inst]
        set wire [expr {$wire + abs($flop_x($inst) - $previous_x) + abs($flop_y($inst) - $previous_y)}]
        set previous_x $flop_x($inst)
        set previous_y $flop_y($inst)
    }

    # The RTL ties scan_out low. The port moves onto the last flop's Q, and the tie is removed below.
    set port [$block findBTerm "scan_out\[$index\]"]
    if {[$port getNet] ne "NULL"} { lappend old_outputs [[$port getNet] getName] }
    $port disconnect
    $port connect $net
    lassign [pin_place $port] x y
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set total_wire [expr {$total_wire + $wire}]
    puts [format "%-5d %-7s %-6d %8.0f  %s" $index $group [llength $order] $wire [[lindex $order end] getName]]
    incr index
}

# Tie logic left without loads
set removed 0
while {[llength $old_outputs]} {
    set net [$block findNet [lindex $old_outputs 0]]
    set old_outputs [lrange $old_outputs 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    foreach term [$cell getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend old_outputs [[$term getNet] getName] }
    }
    odb::dbInst_destroy $cell
    incr removed
}
puts [format "scan: %d flops in %d chains, %.0f um of chain wire, %d tie cells and buffers removed" \
    $flop_count [llength $chains] $total_wire $removed]
