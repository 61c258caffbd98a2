--timescale 1ns/1ps
+define+FUNCTIONAL
-y rtl
+libext+.v
rtl/lsm_lane.v
rtl/lsm_lane_ctrl.v
rtl/lsm_mbist.v
rtl/lsm_gain_ctrl.v
rtl/lsm_reset_sync.v
rtl/lsm_clock_gate.v
rtl/lsm_sram_256x64.v
rtl/lsm_sram_512x64.v
rtl/lsm_sram_512x32.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/unit/lsm_lane_tb.sv
