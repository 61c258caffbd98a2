--timescale 1ns/1ps
+define+FUNCTIONAL
rtl/lsm_averager.v
rtl/lsm_avg_update.v
rtl/lsm_avg_norm.v
rtl/lsm_avg_square.v
rtl/lsm_avg_cross.v
rtl/lsm_sram_256x64.v
rtl/lsm_sram_512x64.v
rtl/lsm_sram_512x32.v
rtl/lsm_clock_gate.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/unit/lsm_averager_tb.sv
