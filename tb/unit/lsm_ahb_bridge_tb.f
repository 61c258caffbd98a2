--timescale 1ns/1ps
rtl/lsm_sync.v
rtl/lsm_reset_sync.v
rtl/lsm_ahb_bridge.v
tb/unit/lsm_ahb_bridge_tb.sv
