include = ["signoff/glb_tile_wide.limits.toml", "signoff/glb_tile.common.toml", "signoff/glb_tile_wide.macros.toml", "signoff/kit_update.toml"]
design = "designs/glb_tile_wide.json"

# Modes, functional first; the constraints name the 256x128 memory in place of the 256x64 one
[[mode]]
name = "func"
sdc = ["constraints/glb_tile_wide.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_tile_wide.shift.sdc"]

# The derivative's own build, from synthesis on the updated kit at 943 ps
[files]
synth = "build/flow_wide/synth/glb_tile.v"
def = "build/flow_wide/results/asap7/glb_tile/base/6_final.def"
gds = "build/flow_wide/results/asap7/glb_tile/base/6_final.gds"

# Release 1.5 targets of the derivative, against release 1.4's glb_tile-eco (the same kit and
# clock, run 88): at most 52,000 placed cells with the spares, at most 8,200 um2 of cells
# (7,920.5 um2, the spares' 77 um2, and 2.5%), power at most 96.0 mW (5% below 101.13 mW), and
# 10 ps of hold at the fast corner as the top's margin for flat timing
[[goal]]
figure = "placed_cells"
max = 52000

[[goal]]
figure = "cell_area_um2"
max = 8200

[[goal]]
figure = "power_mw"
max = 96.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010
