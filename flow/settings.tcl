# Layout settings for lsm, by stage

# Run
set threads 4
set build $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set func_sdc constraints/lsm_func.sdc

# Kit
# The views are those that sign-off reads: the flow platform's copies where it has them, else the kit's own.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set cross_master RM_IHPSG13_1P_512x64_c2_bm_bist
set power_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_masters [list $buffer_master $cross_master $power_master]
foreach master $macro_masters {
    set macro_lef($master) $platform/lef/$master.lef
    set macro_lib($master) $platform/lib/${master}_slow_1p08V_125C.lib
    if {![file exists $macro_lef($master)]} { set macro_lef($master) $kit/sg13g2_sram/lef/$master.lef }
    if {![file exists $macro_lib($master)]} { set macro_lib($master) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
}
set site CoreSite
set row_height 3.78
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# Floorplan
set utilization 0.62
set aspect 5.0
# The core margin is one row north and south and 40 sites east and west, so the die stays 5:1 and the
# core corner sits on the row, site and track grids.
set margin_y 3.78
set margin_x 19.2
# The outline is frozen with the RTL, from the cell area after the clock tree and repair, measured on an
# earlier outline (runs, area-recovery and four-lane-floorplan). Other lane counts are sized from their own
# synthesized area and the growth measured at four lanes.
set frozen_cell_um2 {2 1441965 4 2662853}
set measured_growth 1.234
set centre_width 420.0
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Macros
set halo 20.0
set north_band 90.0
set channel 180.0
set macro_gap 20.0
# A lane's two macro columns stand further apart: the macros block Metal2 to Metal4, and every vertical
# wire between the north band, the pin channels and the south channel passes between them.
set column_gap 140.0
set pin_channel 100.0

# Pins
set pin_hor_layer Metal3
set pin_ver_layer Metal4

# Power grid
set rail_width 0.44
set riser_layer Metal4
set riser_width 2.0
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 37.8
set macro_strap_width 2.0
set macro_strap_pitch 25.0
set top_layer TopMetal1
set top_width 10.0
set top_spacing 5.0
set taps 6
set top_per_tap 10

# Checks
set region_density 0.75
set utilization_margin 0.02

# Placement
set place_density 0.75
set layer_adjustment 0.3
set paths_reported 20

# Spares
# Groups of spare cells for metal-only fixes stand on a grid of about spare_pitch over every place that
# takes cells, and another group goes in wherever a logic cell would be further than spare_distance from
# every group. Each group holds these cells; their inputs are tied low by tie cells of the group, at most
# spare_tie_fanout loads each, and the tie-high cell is a spare constant.
set spare_pitch 200.0
set spare_distance 220.0
set spare_rows 3
set spare_tie_fanout 7
set spare_group {
    flop sg13g2_sdfrbpq_1 2
    nand sg13g2_nand2_1 3
    nor sg13g2_nor2_1 3
    inv sg13g2_inv_1 3
    mux sg13g2_mux2_1 2
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    buf sg13g2_buf_2 1
    high sg13g2_tiehi 1
    diode sg13g2_antennanp 1
}
set revision_cells {u_regs.u_revision.u_bit*}

# Corners
# Timing repair after the tree works on both corners at once. The kit has the 512x32 macro's views only,
# so its fast view comes from there.
set backend_threads 8
set fast_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    set macro_fast_lib($master) $platform/lib/${master}_fast_1p32V_m55C.lib
    if {![file exists $macro_fast_lib($master)]} { set macro_fast_lib($master) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }
}

# Clock tree
set cluster_size 7
set tree_skew 0.2
set clock_pad sg13g2_dlygate4sd3_1
set branch_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_4
set branch_delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macro_advance {0.9 1.2}
set macro_advance_aim 1.05
set port_skew 0.3
set trunk_rule clock_trunk
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set hold_margin 0.1

# Routing
# Global routing keeps no reserve. Larger Metal2 and Metal3 cuts overflowed at the macro column gaps, and
# with 5% on every layer two to five gcell edges at macro corners ended one track over the cut capacity,
# with tracks still free. Without the cut the global route has no overflow and detailed routing ends clean.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/rcx_patterns.rules

# Final files
set layer_map $kit/../libs.tech/klayout/tech/sg13g2.map
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
foreach master $macro_masters {
    set macro_gds($master) $kit/sg13g2_sram/gds/$master.gds
}

# ECO
# The hold margin was found while the ECO still read nominal wires at the fast corner, where sign-off reads its
# least capacitance. At 50 ps a removal check inside lane 1's reset kept only 17 ps at sign-off; 80 ps gave it 52 ps.
set eco_hold_margin 0.08
# Every net is to end 10% inside its slew and capacitance limits at sign-off. The ECO and make margins read
# the wires as sign-off does, and repair and check to 20% there. On the nominal wires and the database's cut
# resistance the release 2.0 layout read 21.6% where sign-off read 10.1%. Without a margin, an SRAM output
# in lane 0 ended at 63.3 of its 64 fF. A margin after the tree added 150 buffers at the macro corners, and
# global routing then overflowed five gcells there.
set slew_margin 20
set cap_margin 20
# Sign-off's wire capacitance at its slow and fast corners, on the nominal extraction
set corner_cap_scale {slow 1.12 fast 0.88}
# Cut resistance in ohms, as in the kit's technology LEF
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
