# Libraries, netlist and functional constraints

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_liberty $slow_lib
foreach master $macro_masters {
    read_liberty $macro_lib($master)
}
read_verilog $netlist
link_design lsm
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
