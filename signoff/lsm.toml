# Kitchenet-LSM, flat level lsm
include = "signoff/lsm.limits.toml"
design = "signoff/design.json"
patience = 4

# The build folder of the layout under judgement: -D build=FOLDER judges another.
# The bench run that gives the power figure: -D workload=one_lane or -D workload=idle for the budgets' other rows.
[vars]
build = "build/lsm"
workload = "workload"

[files]
synth = "$build/synth/lsm_synth.v"
def = "$build/final/lsm_final.def"
gds = "$build/final/lsm_final.gds"

# The layout is new from its base layers up and must drop into the chip's floorplan as release 2.4 does, so
# the check holds its pins and outline against release 2.4's final layout, which make rebuilds from its commit.
[frozen]
start = "build/r24/src/build/lsm/final/lsm_final.def"
keep = ["pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/lsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en is 0 in functional operation"

# The committed hand-off views are release 2.4's, the latest release, against the copies of its rebuild
[[rebuilt]]
committed = "handoff/lsm*"
built = "build/r24/src/build/lsm/handoff/lsm*"

# The chip's six taps a rail at x = (2k+1) W/12 on the strip's centre line, W = 6445.44 um for the frozen
# four-lane outline; a VDD and a VSS strap of TopMetal1 stand 7.5 um to either side of each tap, and the
# sources lie on the straps' centres.
[power]
workload = "test=$workload"
sources.VDD = [["TopMetal1", 529.62, 644.49], ["TopMetal1", 1603.86, 644.49], ["TopMetal1", 2678.10, 644.49], ["TopMetal1", 3752.34, 644.49], ["TopMetal1", 4826.58, 644.49], ["TopMetal1", 5900.82, 644.49]]
sources.VSS = [["TopMetal1", 544.62, 644.49], ["TopMetal1", 1618.86, 644.49], ["TopMetal1", 2693.10, 644.49], ["TopMetal1", 3767.34, 644.49], ["TopMetal1", 4841.58, 644.49], ["TopMetal1", 5915.82, 644.49]]

# Crossings
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_bridge.early_bad", "u_bridge.early_start", "u_bridge.hreadyout"]
reason = "these three registers leave reset with hresetn itself so that they take a transfer in the first fabric cycle after the reset; the fabric releases hresetn just after a rising edge of hclk, and in func it is timed as an input on hclk (8.0 ns at most, 0 at least), so their recovery and removal are checked at the slow and fast corners"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.req", "u_regs.irq_level"]
reason = "the bridge's four-phase request and acknowledge, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "u_core_reset.stable"]
modes = ["func"]
reason = "outside resets, and the centre's core reset into the fabric side, assert asynchronously and release through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write", "u_bridge.hold_rdata"]
reason = "held words of the bridge handshake, loaded only while the other side is idle and taken when the synchronized request or acknowledge arrives"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a slave of single transfers needs only htrans[1]; SEQ and BUSY are taken as NONSEQ and IDLE"

[[coverage.exclude]]
module = "lsm_eval_arbiter"
text = ["if (gain_beat) begin"]
reason = "a lane holds its eval request back while its read-back beat waits, so a read-back grant is always answered with the read-back beat"

[[coverage.exclude]]
module = "lsm_eval_arbiter"
text = ["state <= served_low ? IDLE : RELEASE;", "default: begin", "if (served_low)"]
reason = "the served lane drops its request one cycle after the grant reaches it, at least one cycle before its read-back beat or the result of its pass reaches the arbiter, so RELEASE is never entered"

[[coverage.exclude]]
module = "lsm_eval_datapath"
text = ["else if (d_wide < -20'sd32768)"]
reason = "with Q at or above 2^30, lg(A) below 26 * 1024 and sn at least -15, d is never below -30719"

[[coverage.exclude]]
module = "lsm_lane_ctrl"
text = ["else if (rb_free)"]
reason = "a read-back leaves its lane only while the lane is idle, and its beat then waits at most for one pass of each other lane, since a served lane asks again only after a new FFT and averager (at four lanes 3 x 560 = 1,680 cycles, 1,612 measured by the readback run, which asserts at most 1,880); the lane itself needs an FFT and an averager after the read, at least 5 x 512 + 1,024 = 3,584 cycles, before it can ask for a pass, so its read-back beat has always gone by then"

[[coverage.exclude]]
module = "lsm_lane_ctrl"
text = ["default: state <= WORK_IDLE;"]
reason = "no input leads to the two unused codes of the work state"

[[coverage.exclude]]
module = "lsm_mbist"
text = ["default: phase <= PHASE_IDLE;"]
reason = "no input leads to the three unused codes of the BIST phase"

[[coverage.exclude]]
module = "lsm_twiddle"
text = ["default: octant_cosine = 15'd0;", "default: octant_sine = 15'd0;"]
reason = "the octant address lies in 0 to 64, which both tables cover"

[[coverage.exclude]]
module = "lsm_twiddle"
text = ["default: begin"]
reason = "the FFT asks for twiddle indices up to 381 (3 q 512 / L), so the fourth quadrant is never used"
