name = "glb_tile-eco"
include = ["signoff/glb_tile.limits.toml", "signoff/glb_tile.common.toml", "signoff/glb_tile.macros.toml", "signoff/kit_update.toml"]
design = "design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/glb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_tile.shift.sdc"]

# The ECO's layout, from the frozen build's routed database
[files]
synth = "build/flow/synth/glb_tile.v"
def = "build/flow/results/asap7/glb_tile/eco/6_final.def"
gds = "build/flow/results/asap7/glb_tile/eco/6_final.gds"

# Only sizes and buffers may change, and nothing at the edge of the block
[frozen]
start = "build/flow/results/asap7/glb_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the ECO repairs the frozen routed layout for the kit update, so the top's views and floorplan stay valid"

# The ECO's own targets: a small change that keeps the frozen build's margins,
# 20 ps of setup at the slow corner and the layout flow's 10 ps of hold
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 500

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Release 1.1 targets on the frozen layout, with power not above release 1.0's ECO figure on
# the updated kit (101.4 mW), whose wires carry 10 to 15% more capacitance
[[goal]]
figure = "placed_cells"
max = 50700

[[goal]]
figure = "cell_area_um2"
max = 8099.9

[[goal]]
figure = "power_mw"
max = 101.4
