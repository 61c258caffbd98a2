tb/lsm_tb_ahb.sv
tb/lsm_tb.sv
tb/power/lsm_power_window.sv
tb/power/lsm_power_macro.sv
