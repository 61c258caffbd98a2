# Netlist of a layout database for the equivalence check

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
