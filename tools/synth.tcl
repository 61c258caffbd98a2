# gatesyn script for lsm: gatesyn tools/synth.tcl OUT SDC RTL..

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl [lrange $argv 2 end]
set lanes [expr {[info exists env(LANES)] ? $env(LANES) : 4}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count $threads

# Views as the layout and sign-off read them, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    set lib $platform/lib/${macro}_slow_1p08V_125C.lib
    if {![file exists $lib]} { set lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
    read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$macro.lef }
    read_lef $lef
}

# Scan flops come in after the floorplan, so only their plain twins are mapped.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate*}

# Registers and clock gates
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# A unit breakdown (make synth-units) keeps each module apart, so that report_cell_usage counts by unit;
# the netlist of such a run is only for the table, never for the layout.
set units [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS) ne ""}]
if {$units} { set_keep_hierarchy -all }

read_rtl -top lsm -parameter LANES=$lanes -language 1364-2005 {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# The metal revision's tie cells keep their own nets, so that a metal-only fix can change each bit.
set_dont_touch [get_cells u_regs.u_revision]

# Synthesis keeps back 0.8 ns of the core period for wires, the clock tree and scan, which its estimate
# does not see; without it the complex multipliers came out 0.48 ns short after placement.
set_clock_uncertainty -setup [expr {0.231 + 0.8}] [get_clocks clk]

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
if {$units} { report_cell_usage > $out/cells_by_unit.txt }
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/lsm_synth.v
