--timescale 1ns/1ps
rtl/lsm_gain_ctrl.v
tb/unit/lsm_gain_ctrl_tb.sv
