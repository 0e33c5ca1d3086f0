include = ["signoff/glb_tile.limits.toml", "signoff/glb_tile.common.toml", "signoff/glb_tile.macros.toml"]
design = "design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/glb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_tile.shift.sdc"]

[files]
synth = "build/flow/synth/glb_tile.v"
def = "build/flow/results/asap7/glb_tile/base/6_final.def"
gds = "build/flow/results/asap7/glb_tile/base/6_final.gds"

# Release 1.1 targets: the hold buffers' area recovered, power not above release 1.0's
# 101.0 mW, and the frozen build's 10 ps of hold kept as the top's margin for flat timing
[[goal]]
figure = "placed_cells"
max = 50700

[[goal]]
figure = "cell_area_um2"
max = 8099.9

[[goal]]
figure = "power_mw"
max = 101.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010
