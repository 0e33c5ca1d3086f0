# glb_tile_1200 layout settings: what differs from glb_tile's, read after flow/config.mk

# Register file pin edge: a wider halo for the pin escapes
# At 833 ps the placer packs the partial sum banks' read data flops and their muxes against
# the 5 um halo (515 cells within 9 um of bank 1's pins, against 258 in glb_tile), and the
# router left 24 violations at bank 1's pins, hemmed in by the other nets. With 7 um it left
# 3 there, which the hold repair's rerouting happened to clear; with 10 um it routed clean.
export FLOW_REGFILE_PIN_HALO = 10.0

# Memory clocks: a memory clock pin more than 40 ps ahead of its launching registers on the
# routed layout is hung one tree level lower (flow/memory_clock_eco.tcl)
# The tree script chooses each memory's feed on placement estimates, which put the tree levels
# that a high feed skips 8 to 10 ps a level later than the routed wires do. On the first
# layout (run 66) a partial sum read clock chosen 36 ps ahead came out 56 ps ahead and set
# the skew of all sinks to 69.1 ps, over the target of 60 ps; the latest register there was
# 13 ps after that memory's launching registers, so 40 ps keeps 7 ps in hand. Hanging every
# memory at most one level above its leaf instead (runs 67 and 68) left 9 violations at the
# register file pins that two rounds of rerouting did not clear.
export FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS = 40

# Outline: glb_tile's, so that the top can place either grade in the same slot
# The outline would otherwise follow the grade's synthesized area (run 71: a die of
# 205.740 x 137.160 um against 205.362 x 136.890 um). The pins come from glb_tile's pin file
# (flow/config.mk), which gives each pin's size too: placed at the placer's default size, the
# M6 and M7 pins came out 0.070 um long where glb_tile's are 0.069 um (run 72).
export FLOW_DIE_SIZE = 205.362 136.890

# Weak drivers kept off long wires
# In run 74 the setup repair after the tree drove a 90 um net of the test mode's select, a
# constant in every mode, from an INVxp67: 552 ps of slew at SS against the limit of 320 ps.
# The layout tool computes no slew on a net that carries no timed path, so neither its design
# repair nor its routed repair saw it; sign-off does. INVxp67 stays barred from the repairs
# (run 75). Release 1.3 buffered every wire over 60 um after the tree's repair (544 buffers);
# now only the select's nets are repaired, as timed nets, after each setup repair
# (flow/static_selects.tcl).
export FLOW_EXTRA_DONT_USE = INVxp67_ASAP7_75t_*
export FLOW_STATIC_SELECTS = scan_mode

# Spare cells: islands of 15 cells, one on each grid point 26 um apart, beside the control
# logic and along the link registers, and where a row is still out of reach
# Every point of the rows lies within 20 um of an island (flow/spare_cells.tcl).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spare_cells.tcl
export FLOW_SPARE_PITCH = 26
export FLOW_SPARE_REACH = 20

# Routed hold repair: aim at sign-off's 10 ps plus the largest difference between the layout
# tool's extraction and sign-off's on the worst hold ends, plus what threshold recovery takes
# On run 82's layout the 100 worst ends at FF (50 in each mode) timed 0.1 to 3.2 ps lower
# with sign-off's parasitics than with the flow's, 1.7 ps on average (make hold_correlation),
# and threshold recovery after the repair took the worst end from 14.0 to 13.4 ps. The aim
# rounds 10 + 3.2 + 0.6 ps up to a whole picosecond.
export FLOW_ROUTE_HOLD_MARGIN = 14
