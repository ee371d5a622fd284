# Sign-off of the test change that keeps the metal-only change stage in working order: revision 0x02 and a summary
# alarm made on the base layout in the metal and via layers alone. It is no release, and the held testbench reads
# revision 0x01, so only its frozen check runs
include = ["signoff/xcode.limits.toml", "signoff/xcode.power.toml", "signoff/xcode_shared.toml"]
name = "xcode-revision"
design = "build/eco_revision/src/design.json"
patience = 4

[files]
synth = "build/eco_revision/synth/xcode.v"
def = "build/eco_revision/finish/xcode.def"
gds = "build/eco_revision/finish/xcode.gds"

# The start is the base release's finished layout, rebuilt from rtl/ by the same make run
[frozen]
start = "build/finish/xcode.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps the base masks, the block's pins and its outline, so the chip's floorplan and base layers stand"

# The change's new register stands on a spare flop, which keeps its spare name in the layout
[[retimed]]
registers = ["u_regs.alarms_any_q"]
reason = "the metal-only change maps this register onto a spare flop (spare_GG_flop_N) without renaming it, since the base layout's cells stay as they are"
