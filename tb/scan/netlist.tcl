# Placed netlist for the scan shift simulation

source flow/settings.tcl
read_db $build/place/lsm_placed.odb
file mkdir $build/scan
write_verilog $build/scan/lsm_placed.v
