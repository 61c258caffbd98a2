# Paths that the metal fix changes, on sign-off's wires, on the layout it starts from and on the fixed one
# alike: the capture's valid register and its new enable register, and every sink of the clock leaves that
# the new registers joined

source flow/settings.tcl
set layout $::env(FIX_REPORT_LAYOUT)
source flow/read_layout.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_signoff_wires $::env(FIX_REPORT_DIR)/wires

proc slack_of {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
    if {$path eq ""} { return "-" }
    return [format %.3f [expr {[$path slack] * 1e9}]]
}

# Capture paths of each lane
# in_valid's paths now run through the multiplexer, and in_enabled is new (- where a layout lacks it).
puts "lane  valid_setup_slow  valid_hold_fast  enabled_in_setup_slow  enabled_in_hold_fast  enabled_out_setup_slow  enabled_out_hold_fast"
for {set lane 0} {$lane < 4} {incr lane} {
    set valid [get_pins "g_lane\\\[$lane\\\].u_lane.u_capture.in_valid*/Q"]
    if {[llength $valid] != 1} { error "fix_report: lane $lane's valid register not found" }
    set enabled_net [get_nets -quiet fix_enabled_$lane]
    set enabled_d "-"
    set enabled_q "-"
    if {[llength $enabled_net]} {
        foreach pin [get_pins -of_objects $enabled_net] {
            if {[get_property $pin direction] eq "output"} {
                set flop [get_cells -of_objects $pin]
                set enabled_d [get_pins -of_objects $flop -filter "lib_pin_name == D"]
                set enabled_q $pin
            }
        }
    }
    set row [list $lane [slack_of -path_delay max -scenes slow -from $valid] [slack_of -path_delay min -scenes fast -from $valid]]
    foreach {pin side} [list $enabled_d -to $enabled_q -from] {
        if {$pin eq "-"} {
            lappend row - -
        } else {
            lappend row [slack_of -path_delay max -scenes slow $side $pin] [slack_of -path_delay min -scenes fast $side $pin]
        }
    }
    puts [format "%-4s  %16s  %15s  %21s  %20s  %22s  %21s" {*}$row]
}

# Clock leaves
# Every sink of each leaf that a new register joined: the clock's arrival at its pin (slow and fast) and its
# worst hold slack at both corners and setup slack at the slow one. The leaves are named in FIX_REPORT_LEAVES.
puts "\nleaf  sink  arrival_slow  arrival_fast  hold_fast  hold_slow  setup_slow"
foreach leaf $::env(FIX_REPORT_LEAVES) {
    foreach pin [get_pins -of_objects [get_nets $leaf]] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set arrivals {}
        foreach scene {slow fast} {
            set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"] -sort_by_slack] 0]
            if {$path eq ""} {
                lappend arrivals -
            } else {
                lappend arrivals [format %.3f [expr {[$path target_clk_delay] * 1e9}]]
            }
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
        puts [format "%s  %s  %s  %s  %s  %s  %s" $leaf [get_full_name $cell] {*}$arrivals \
            [slack_of -path_delay min -scenes fast -to $inputs] [slack_of -path_delay min -scenes slow -to $inputs] \
            [slack_of -path_delay max -scenes slow -to $inputs]]
    }
}
