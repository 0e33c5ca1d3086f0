include = ["signoff/glb_tile_1200.limits.toml", "signoff/glb_tile.common.toml", "signoff/glb_tile.macros.toml", "signoff/kit_update.toml"]
design = "designs/glb_tile_1200.json"

# Modes, functional first; the functional constraints at the grade's 833 ps
[[mode]]
name = "func"
sdc = ["constraints/glb_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_tile.shift.sdc"]

# The grade's own build, from synthesis on the updated kit
[files]
synth = "build/flow_1200/synth/glb_tile.v"
def = "build/flow_1200/results/asap7/glb_tile/base/6_final.def"
gds = "build/flow_1200/results/asap7/glb_tile/base/6_final.gds"

# Release 1.3 targets of the grade, against release 1.2's ECO build on the updated kit:
# cell area at most release 1.2's 7,917.2 um2 plus 10%, at most 55,000 placed cells,
# power at most 118.0 mW (101.13 mW scaled by 1200/1060, plus 3% of energy a cycle),
# and 10 ps of hold at the fast corner as the top's margin for flat timing
[[goal]]
figure = "placed_cells"
max = 55000

[[goal]]
figure = "cell_area_um2"
max = 8700

[[goal]]
figure = "power_mw"
max = 118.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010
