name = "glb_tile-eco"
include = ["signoff/glb_tile.limits.toml", "signoff/glb_tile.common.toml"]
design = "design.json"

# The ECO's layout, from the frozen build's routed database
[files]
synth = "build/flow/synth/glb_tile.v"
def = "build/flow/results/asap7/glb_tile/eco/6_final.def"
gds = "build/flow/results/asap7/glb_tile/eco/6_final.gds"

# The updated kit: Liberty without the banned cells, and extraction with the new wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
    "build/kit_update/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "build/kit_update/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
    "build/kit_update/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "build/kit_update/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
    "build/kit_update/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", "build/kit_update/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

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
