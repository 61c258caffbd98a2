# Kitchenet-LSM, flat level lsm
include = "signoff/lsm.limits.toml"
design = "signoff/design.json"
patience = 4

[files]
synth = "build/lsm/synth/lsm_synth.v"
def = "build/lsm/final/lsm_final.def"
gds = "build/lsm/final/lsm_final.gds"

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

# The chip's six taps a rail at x = (2k+1) W/12 on the strip's centre line, W = 5028.00 um; a VDD and a VSS
# strap of TopMetal1 stand 7.5 um to either side of each tap.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 411.50, 502.74], ["TopMetal1", 1249.50, 502.74], ["TopMetal1", 2087.50, 502.74], ["TopMetal1", 2925.50, 502.74], ["TopMetal1", 3763.50, 502.74], ["TopMetal1", 4601.50, 502.74]]
sources.VSS = [["TopMetal1", 426.50, 502.74], ["TopMetal1", 1264.50, 502.74], ["TopMetal1", 2102.50, 502.74], ["TopMetal1", 2940.50, 502.74], ["TopMetal1", 3778.50, 502.74], ["TopMetal1", 4616.50, 502.74]]
