# Kitchenet-LSM loop-stability monitor, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size 110,000 cells for the four-lane build; the ceiling is twice that
cells = 220000

[timing]
# crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 7.692

# core clock, 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

# fabric clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# canceller streams
[[timing.port]]
name = "can_*"
modes = ["func"]
input_ns = [0.0, 3.1]

# attenuation and step codes
[[timing.port]]
name = "code_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# AHB-Lite and interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 50.0

# every other port and mode, scan among them: neighbouring blocks drive and load every pin
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
# 2% at 1.25 times full-load power; static drop scales with current, so 1.6% at the workload's power
ir_drop_pct = 1.6

# Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# throughput: every lane keeps up with 64/7 MS/s in the sustained workload of every built lane
[[goal]]
figure = "bench_lane_msps"
min = 9.142857

# latency, the longest in any run: a block's last sample at the input register to its attenuation code at the output register
[[goal]]
figure = "bench_max_latency_cycles"
max = 7000

# outline: the frozen four-lane outline, 6,445.44 x 1,288.98 um (5:1 at 62% utilization from the
# cell area after the tree and repair); the chip's floorplan holds it, so the die does not grow
[[goal]]
figure = "die_area_um2"
max = 8308100
