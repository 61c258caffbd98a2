# A routed layout with one macro moved under its wires, for the final stage's check to fail on

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_db $::env(BAD_SOURCE)

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set moved $inst
        break
    }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 20000}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] by 10 um"
write_db $::env(BAD_LAYOUT)
