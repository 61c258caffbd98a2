# Pins on their edges

proc bits {port first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# North: the canceller streams and codes of each lane above it
foreach lane $lane_ids {
    set names [bits can_valid $lane 1]
    foreach port {can_ref_i can_ref_q can_res_i can_res_q} {
        lappend names {*}[bits $port [expr {12 * $lane}] 12]
    }
    lappend names {*}[bits code_atten [expr {6 * $lane}] 6] {*}[bits code_step [expr {4 * $lane}] 4] {*}[bits code_valid $lane 1]
    set pin_x0 [expr {$lane_x0($lane) + $halo}]
    set pin_x1 [expr {$lane_x1($lane) - $halo}]
    if {$lanes > 2} {
        lassign [dict get $placed $lane REF0] column_x0 - column_x1
        if {$lane_side($lane) eq "west"} {
            set pin_x0 [expr {$column_x1 + 2 * $halo}]
        } else {
            set pin_x1 [expr {$column_x0 - 2 * $halo}]
        }
    }
    set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" $pin_x0 $pin_x1]
}

# South: register port, interrupt and test mode at the centre
set names {ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp irq test_mode}
lappend names {*}[bits ahb_haddr 0 12] {*}[bits ahb_htrans 0 2] {*}[bits ahb_hsize 0 3] {*}[bits ahb_hwdata 0 32] {*}[bits ahb_hrdata 0 32]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $centre_x0 $centre_x1]

# West: clocks, resets and scan
# The clocks enter at the middle of the west edge, where the core clock trunk starts along the strip. With
# one macro column a lane, lane 0's column stands at the west end, so the clocks enter in its second
# channel and the other pins in its first, where the trunk and the port buffers find rows.
set middle [expr {($core_y0 + $core_y1) / 2}]
set west_region left:*
if {$lanes > 2} {
    set west_lane [lindex $lane_ids 0]
    set middle [expr {([lindex [dict get $placed $west_lane RES1] 3] + [lindex [dict get $placed $west_lane RES0] 1]) / 2}]
    set west_region [format "left:%.2f-%.2f" [lindex [dict get $placed $west_lane REF1] 3] [lindex [dict get $placed $west_lane REF0] 1]]
}
place_pin -pin_name clk -layer $pin_hor_layer -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name hclk -layer $pin_hor_layer -location [list 0 [expr {$middle - 20}]] -force_to_die_boundary
set names {rst_n hresetn scan_en}
lappend names {*}[bits scan_in 0 20] {*}[bits scan_out 0 20]
set_io_pin_constraint -pin_names $names -region $west_region

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20
