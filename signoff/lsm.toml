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
