# Netlist of a saved layout for the scan shift simulation

source flow/settings.tcl
read_db $::env(SCAN_DB)
file mkdir $build/scan
write_verilog -remove_cells $fill_cells $build/scan/lsm_scan.v
