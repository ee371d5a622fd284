include = ["signoff/xcode.limits.toml", "signoff/xcode.power.toml", "signoff/xcode_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/xcode.v"
def = "build/finish/xcode.def"
gds = "build/finish/xcode.gds"

# Workload power of release 1.6: 10% below release 1.5's 287.2 mW at the typical corner (run W1)
[[goal]]
figure = "power_mw"
max = 258
