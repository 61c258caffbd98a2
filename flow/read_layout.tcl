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
