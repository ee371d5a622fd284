include = "signoff/xcode.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/xcode.v"
def = "build/finish/xcode.def"
gds = "build/finish/xcode.gds"

[[mode]]
name = "func"
sdc = ["constraints/xcode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcode_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload +seed=1"
