# Lane and centre regions, and the role of each macro

proc macro_lane {inst} {
    if {![regexp -nocase {lane\D*(\d+)} [$inst getName] -> lane]} {
        error "macro [$inst getName] names no lane"
    }
    return $lane
}

# REF0, REF1, RES0 and RES1 are the 256-word buffers, told apart by name; S_XY and S_XX by their master.
proc macro_role {inst} {
    global buffer_master cross_master power_master
    set master [[$inst getMaster] getName]
    if {$master eq $cross_master} { return S_XY }
    if {$master eq $power_master} { return S_XX }
    set tail [regsub -nocase {^.*?lane\D*\d+} [$inst getName] ""]
    if {![regexp -nocase {(ref|res)\D*([01])} $tail -> stream set]} {
        error "buffer macro [$inst getName] names neither ref nor res and a set"
    }
    return [string toupper $stream]$set
}

proc lsm_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

set lane_ids {}
foreach inst [lsm_macros] {
    lappend lane_ids [macro_lane $inst]
}
set lane_ids [lsort -integer -unique $lane_ids]
set lanes [llength $lane_ids]

# Lanes below lanes/2 stand west of the centre, the others east.
set lane_width [expr {($core_x1 - $core_x0 - $centre_width) / $lanes}]
set centre_x0 [expr {$core_x0 + $lane_width * $lanes / 2}]
set centre_x1 [expr {$centre_x0 + $centre_width}]
foreach lane $lane_ids {
    if {$lane < $lanes / 2} {
        set lane_side($lane) west
        set lane_x0($lane) [expr {$core_x0 + $lane * $lane_width}]
    } else {
        set lane_side($lane) east
        set lane_x0($lane) [expr {$centre_x1 + ($lane - $lanes / 2) * $lane_width}]
    }
    set lane_x1($lane) [expr {$lane_x0($lane) + $lane_width}]
}

# Region of a place
proc region_of {x} {
    global lane_ids lane_x0 lane_x1 centre_x0 centre_x1
    if {$x >= $centre_x0 && $x < $centre_x1} { return centre }
    foreach lane $lane_ids {
        if {$x >= $lane_x0($lane) && $x <= $lane_x1($lane)} { return lane$lane }
    }
    return centre
}

# Clock port behind a pin
# The clock nets are traced back through clock gates and buffers.
proc clock_port {term} {
    global clock_of
    set nets {}
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL"} { set port ""; break }
        if {[info exists clock_of($net)]} { set port $clock_of($net); break }
        lappend nets $net
        set ports [$net getBTerms]
        if {[llength $ports]} { set port [[lindex $ports 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set port ""; break }
        set cell [$driver getInst]
        set term [$cell findITerm CLK]
        if {$term eq "NULL"} { set term [$cell findITerm A] }
        if {$term eq "NULL"} { set port ""; break }
    }
    foreach net $nets { set clock_of($net) $port }
    return $port
}
