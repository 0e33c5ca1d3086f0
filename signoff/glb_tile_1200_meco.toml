name = "glb_tile_1200-meco"
include = ["signoff/glb_tile_1200.limits.toml", "signoff/glb_tile.common.toml", "signoff/glb_tile.macros.toml", "signoff/kit_update.toml"]
design = "designs/glb_tile_1200_meco.json"

# Modes, functional first; the functional constraints at the grade's 833 ps
[[mode]]
name = "func"
sdc = ["constraints/glb_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_tile.shift.sdc"]

# Revision 2 of the grade: the patched RTL's netlist, and the metal-only change of the grade's
# routed layout onto its spare cells
[files]
synth = "build/flow_1200/meco/synth/glb_tile.v"
def = "build/flow_1200/results/asap7/glb_tile/meco/6_final.def"
gds = "build/flow_1200/results/asap7/glb_tile/meco/6_final.gds"

# Base layers and the upper metal masks of revision 1 are reused as they are
[frozen]
start = "build/flow_1200/results/asap7/glb_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "revision 2 is made from revision 1's base layers and its M6 to M9 masks, so that only the masks of M1 to M5 and V0 to V4 are new, and the top's views and floorplan stay valid"

# The change adds, removes, resizes and moves no cell: spares only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The grade's release targets: power and the top's 10 ps of hold at the fast corner
[[goal]]
figure = "power_mw"
max = 118.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010
