# Final stage: DEF, netlist and GDS of the routed layout, and its own checks

source flow/settings.tcl
set final $build/final
file mkdir $final
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_db $::env(FINAL_LAYOUT)

# Checks
check_placement
set antennas [check_antennas -report_file $final/antenna.rpt]
detailed_route -check_only -output_drc $final/drc.rpt
puts "final: $antennas antenna violations"

# DEF and netlists
# The plain netlist leaves out the fill cells; the one with supplies keeps every cell.
write_db $final/lsm_final.odb
write_def $final/lsm_final.def
write_verilog -remove_cells $fill_cells $final/lsm_final.v
write_verilog -include_pwr_gnd $final/lsm_final_pg.v

# GDS
set merge [list python3 flow/merge_gds.py --def $final/lsm_final.def --map $layer_map --out $final/lsm_final.gds --gds $cell_gds]
foreach lef [list $tech_lef $cell_lef] {
    lappend merge --lef $lef
}
foreach master $macro_masters {
    lappend merge --lef $macro_lef($master) --gds $macro_gds($master)
}
exec {*}$merge >@ stdout 2>@ stderr

# The layout is written either way, so that a failing one can still be viewed.
if {[file size $final/drc.rpt] > 0} { error "final: the router's check finds violations, see $final/drc.rpt" }
if {$antennas > 0} { error "final: $antennas nets break the antenna rules, see $final/antenna.rpt" }
