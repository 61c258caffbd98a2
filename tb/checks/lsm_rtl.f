rtl/lsm.v
rtl/lsm_ahb_bridge.v
rtl/lsm_averager.v
rtl/lsm_avg_cross.v
rtl/lsm_avg_norm.v
rtl/lsm_avg_square.v
rtl/lsm_avg_update.v
rtl/lsm_capture.v
rtl/lsm_clock_gate.v
rtl/lsm_eval_arbiter.v
rtl/lsm_eval_datapath.v
rtl/lsm_eval_log2.v
rtl/lsm_evaluator.v
rtl/lsm_fft.v
rtl/lsm_fft_cmul.v
rtl/lsm_fft_datapath.v
rtl/lsm_fft_seq.v
rtl/lsm_gain_ctrl.v
rtl/lsm_lane.v
rtl/lsm_lane_ctrl.v
rtl/lsm_lane_port.v
rtl/lsm_mbist.v
rtl/lsm_regs.v
rtl/lsm_reset_sync.v
rtl/lsm_revision.v
rtl/lsm_sram_256x64.v
rtl/lsm_sram_512x32.v
rtl/lsm_sram_512x64.v
rtl/lsm_sync.v
rtl/lsm_twiddle.v
