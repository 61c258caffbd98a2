--timescale 1ns/1ps
+define+FUNCTIONAL
rtl/lsm_twiddle.v
rtl/lsm_clock_gate.v
rtl/lsm_fft_cmul.v
rtl/lsm_fft_datapath.v
rtl/lsm_fft_seq.v
rtl/lsm_fft.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/unit/lsm_fft_tb.sv
