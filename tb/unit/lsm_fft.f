--timescale 1ns/1ps
rtl/lsm_twiddle.v
rtl/lsm_fft_cmul.v
rtl/lsm_fft_datapath.v
rtl/lsm_fft_seq.v
rtl/lsm_fft.v
tb/unit/lsm_fft_tb.sv
