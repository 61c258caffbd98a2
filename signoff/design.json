{
 "top": "lsm",
 "files": [
  "rtl/lsm.v",
  "rtl/lsm_ahb_bridge.v",
  "rtl/lsm_averager.v",
  "rtl/lsm_avg_cross.v",
  "rtl/lsm_avg_norm.v",
  "rtl/lsm_avg_square.v",
  "rtl/lsm_avg_update.v",
  "rtl/lsm_capture.v",
  "rtl/lsm_clock_gate.v",
  "rtl/lsm_eval_arbiter.v",
  "rtl/lsm_eval_datapath.v",
  "rtl/lsm_eval_log2.v",
  "rtl/lsm_evaluator.v",
  "rtl/lsm_fft.v",
  "rtl/lsm_fft_cmul.v",
  "rtl/lsm_fft_datapath.v",
  "rtl/lsm_fft_seq.v",
  "rtl/lsm_gain_ctrl.v",
  "rtl/lsm_lane.v",
  "rtl/lsm_lane_ctrl.v",
  "rtl/lsm_lane_port.v",
  "rtl/lsm_mbist.v",
  "rtl/lsm_regs.v",
  "rtl/lsm_reset_sync.v",
  "rtl/lsm_revision.v",
  "rtl/lsm_sram_256x64.v",
  "rtl/lsm_sram_512x32.v",
  "rtl/lsm_sram_512x64.v",
  "rtl/lsm_sync.v",
  "rtl/lsm_twiddle.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lsm_tb",
  "files": [
   "tb/lsm_tb_ahb.sv",
   "tb/lsm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=one_lane",
   "+test=lanes03",
   "+test=idle",
   "+test=margin",
   "+test=enable",
   "+test=regs",
   "+test=resets",
   "+test=overrun",
   "+test=enable_sweep",
   "+test=readback",
   "+test=load_alarm"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lsm_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/lsm_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
