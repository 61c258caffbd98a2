--timescale 1ns/1ps
rtl/lsm_regs.v
tb/unit/lsm_regs_tb.sv
