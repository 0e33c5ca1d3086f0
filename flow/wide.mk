# glb_tile_wide layout settings: what differs from glb_tile's, read after flow/config.mk

# Scan shift constraints that name the 256x128 memory
export FLOW_SHIFT_SDC = constraints/glb_tile_wide.shift.sdc

# South row: two bank pairs of 16.72 x 84 um, each under the four columns that its banks serve
# The banks are flipped north to south, so that their address and clock pins face the south
# edge and their read data pins the columns. Upright, the memory clock pins at the north end
# came out up to 14 ps behind their launching registers, and the routed layout took 1,866 hold
# buffers against 867 (runs 93 and 95).
export FLOW_WIDE_BANKS = 1
export FLOW_WIDE_FLIP = 1

# Register file pin edge: the grade's wider halo for the pin escapes
export FLOW_REGFILE_PIN_HALO = 10.0

# Memory clocks: a memory clock pin more than 50 ps ahead of its launching registers on the
# routed layout is hung one tree level lower (flow/memory_clock_eco.tcl)
# The bound keeps the skew of all sinks within its 60 ps target: the latest register stood
# 8.6 ps after the launching registers of the latest memory (run 99), so a memory may run
# 60 - 8.6 = 51 ps ahead. The grade's 40 ps hung input bank 1, 42.1 ps ahead, one level lower,
# where the 84 um bank's feed came out 53 ps later, 11.3 ps behind its registers: that pin
# became the latest sink (insertion 310.0 ps), and the routed hold repair took 232 buffers,
# most of them on that bank's inputs (run 99).
export FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS = 50

# Outline: glb_tile's, so that the top places the derivative in the same slot
export FLOW_DIE_SIZE = 205.362 136.890

# Weak drivers kept off long wires, and the test mode's select repaired as a timed net
# The repair works on the select's own nets, on wires estimated again, and holds every other
# net. On the whole design it also rebuffered scan_en's tree, and it saw the select's nets
# without wires (runs/31_scan_en_tree.rst).
export FLOW_EXTRA_DONT_USE = INVxp67_ASAP7_75t_*
export FLOW_STATIC_SELECTS = scan_mode
export FLOW_STATIC_SELECTS_ONLY = 1

# Spare cells: the grade's islands, within 20 um of every row point
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/spare_cells.tcl
export FLOW_SPARE_PITCH = 26
export FLOW_SPARE_REACH = 20

# Routed hold repair: sign-off's 10 ps plus the largest difference between the flow's extraction
# and sign-off's on the worst hold ends, plus what threshold recovery takes
# On run 93's layout the 100 worst ends at FF timed up to 4.26 ps lower with sign-off's
# parasitics than with the flow's (make hold_correlation), more than the grade's 3.2 ps. The aim
# rounds 10 + 4.26 + 0.6 ps up to a whole picosecond.
export FLOW_ROUTE_HOLD_MARGIN = 15
