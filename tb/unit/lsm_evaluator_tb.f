--timescale 1ns/1ps
rtl/lsm_eval_log2.v
rtl/lsm_eval_datapath.v
rtl/lsm_eval_arbiter.v
rtl/lsm_evaluator.v
rtl/lsm_lane_port.v
rtl/lsm_clock_gate.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/unit/lsm_evaluator_tb.sv
