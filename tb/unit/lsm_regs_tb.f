--timescale 1ns/1ps
+define+FUNCTIONAL
rtl/lsm_regs.v
rtl/lsm_revision.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/unit/lsm_regs_tb.sv
