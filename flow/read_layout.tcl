# Both corners and a saved layout, for the stages after placement

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach master $macro_masters {
    read_liberty -corner slow $macro_lib($master)
    read_liberty -corner fast $macro_fast_lib($master)
}
read_db $layout
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $backend_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
