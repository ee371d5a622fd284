# Sign-off of release 1.5, the ALARMS register made on release 1.4's layout in the metal and via layers alone
include = ["signoff/xcode.limits.toml", "signoff/xcode.power.toml", "signoff/xcode_shared.toml"]
name = "xcode-alarms"
design = "build/eco_alarms/src/design.json"
patience = 4

[files]
synth = "build/eco_alarms/synth/xcode.v"
def = "build/eco_alarms/finish/xcode.def"
gds = "build/eco_alarms/finish/xcode.gds"

# The start is release 1.4's finished layout, rebuilt from rtl/ by the same make run
[frozen]
start = "build/finish/xcode.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps the base masks, the block's pins and its outline, so the chip's floorplan and base layers stand"

# The change's new registers stand on spare flops, which keep their spare names in the layout
[[retimed]]
registers = ["u_regs.alarms_q*", "u_regs.select_q[18]"]
reason = "the metal-only change maps these registers onto spare flops (spare_GG_flop_N) without renaming them, since the base layout's cells stay as they are; equiv proves the changed netlist equal to the resynthesized RTL with them paired by function"
