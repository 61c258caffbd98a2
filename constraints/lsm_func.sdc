# Kitchenet-LSM, functional mode

# Clocks
create_clock -name clk -period 7.692 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.231 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The chip holds test_mode and scan_en low in normal operation, so scan muxes, wrapper holds and reset bypasses stay out of the timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Slew limit
# A tenth of the core period. The kit's own limit let single-fanout wires of 170 um run at 1.5 ns edges
# across the macro columns, which repair never buffered.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

source /opt/signoff/sdc.tcl

# Canceller interface
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.1 [get_ports can_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports can_*]
set_output_delay {*}$core_edge -max 3.5 [get_ports code_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports code_*]

# Scan ports, idle here
# Every chain but 11, whose flops are on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core_edge -max 3.077 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core_edge -max 3.077 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# AHB-Lite and interrupt
set fabric_edge [at_mean_arrival hclk]
set_input_delay {*}$fabric_edge -max 10.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

# Scan chain 11 holds the hclk flops, at 40% of the fabric period
set_output_delay {*}$fabric_edge -max 8.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[11]}]
set_input_delay {*}$fabric_edge -max 8.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[11]}]

# Fabric reset
# The fabric releases hresetn just after a rising edge of hclk. Three bridge registers leave reset on hresetn
# itself, so it is timed as a fabric input at 40% of the period and their recovery and removal are checked.
set_input_delay {*}$fabric_edge -max 8.0 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports hresetn]

# Core reset
# rst_n asserts asynchronously and releases through a two-stage synchronizer, so it is bounded by one core
# period instead of a budget and has no removal check.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and hclk are asynchronous. Every crossing goes through a synchronizer or a held word of the bridge handshake, so the path is bounded by one core period and has no hold check.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
