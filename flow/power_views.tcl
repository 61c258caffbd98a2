# Typical views of the final layout with extracted wires, and the activity of a workload run

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    set typ_lib($master) $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $typ_lib($master)]} { set typ_lib($master) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    read_liberty $typ_lib($master)
}

read_db $build/final/lsm_final.odb
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Duration and each net's time at 0, time at 1 and toggles, from a run's SAIF
proc saif_nets {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\(DURATION ([0-9]+)\)} $text -> duration]} { error "power: $path has no duration" }
    set activity {}
    foreach {- name low high unknown toggles} \
        [regexp -all -inline {\(([^\s()]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)} $text] {
        dict set activity [string map {\\ {}} $name] [list $low $high $toggles]
    }
    return [list $duration $activity]
}
