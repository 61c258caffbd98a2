# Both corners and a saved layout, for the stages after placement

# Macro views
# The flow platform's 256x64 and 512x64 views give the output capacitance limit in farads (6.4e-14) in a
# library counted in pF, which reads as no load at all. Sign-off reads it as 64 fF, and so do run-time
# copies in the build folder.
proc macro_view {path} {
    global build
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![string match {*max_capacitance  : "6.4e-14"*} $text]} { return $path }
    file mkdir $build/liberty
    set copy $build/liberty/[file tail $path]
    set channel [open $copy w]
    puts -nonewline $channel [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
    close $channel
    return $copy
}

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach master $macro_masters {
    read_liberty -corner slow [macro_view $macro_lib($master)]
    read_liberty -corner fast [macro_view $macro_fast_lib($master)]
}
read_db $layout
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $backend_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wires as sign-off reads them
# Sign-off extracts nominal wires with the same rules and scales their capacitance by corner through the SPEF's
# unit. Its cuts keep the kit's resistance, which setRC.tcl overwrites in the database with kilohm figures.
proc read_signoff_wires {folder} {
    global cut_resistance corner_cap_scale extraction_rules
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    file mkdir $folder
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $folder/nominal.spef
    dict for {corner scale} $corner_cap_scale {
        set source [open $folder/nominal.spef]
        set target [open $folder/$corner.spef w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$scaled} { error "read_signoff_wires: no capacitance unit in $folder/nominal.spef" }
        read_spef -corner $corner $folder/$corner.spef
        file delete $folder/$corner.spef
    }
    file delete $folder/nominal.spef
}
