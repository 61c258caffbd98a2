# Bad input of the spare checks: a layout with the first spare group of one region taken out

source flow/settings.tcl
read_db $::env(SPARE_SOURCE)
source flow/regions.tcl
set region $::env(SPARE_DROP_REGION)

proc region_of {x} {
    global lane_ids lane_x0 lane_x1 centre_x0 centre_x1
    if {$x >= $centre_x0 && $x < $centre_x1} { return centre }
    foreach lane $lane_ids {
        if {$x >= $lane_x0($lane) && $x <= $lane_x1($lane)} { return lane$lane }
    }
    return centre
}

set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^(spare_g\d+)_flop0$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[region_of [expr {[$box xMin] / double($units)}]] eq $region} { set chosen $group; break }
}
if {$chosen eq ""} { error "no spare group in $region" }
set removed 0
set nets {}
foreach net [$block getNets] {
    if {![string match ${chosen}_* [$net getName]]} continue
    $net setDoNotTouch 0
    lappend nets $net
}
foreach inst [$block getInsts] {
    if {![string match ${chosen}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net $nets { odb::dbNet_destroy $net }
puts "bad input: $chosen of $region taken out ($removed cells)"
write_db $::env(SPARE_BAD_DB)
write_def $::env(SPARE_BAD_DEF)
