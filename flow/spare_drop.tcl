# Bad input of the spare checks: a layout with the first spare group of one region taken out

source flow/settings.tcl
read_db $::env(SPARE_SOURCE)
source flow/regions.tcl
set region $::env(SPARE_DROP_REGION)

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
