--timescale 1ns/1ps
rtl/lsm_capture.v
tb/unit/lsm_capture_tb.sv
