include = ["signoff/xcode.limits.toml", "signoff/xcode.power.toml", "signoff/xcode_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/xcode.v"
def = "build/finish/xcode.def"
gds = "build/finish/xcode.gds"
