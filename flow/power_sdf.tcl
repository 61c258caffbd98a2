# Delays of the final layout at the typical corner, for a simulation that shows glitches

source flow/settings.tcl

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    set typ_lib $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $typ_lib]} { set typ_lib $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    read_liberty $typ_lib
}
read_db $build/final/lsm_final.odb
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

write_sdf -digits 4 $::env(POWER_SDF)
