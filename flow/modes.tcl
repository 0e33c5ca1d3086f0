# Functional and scan shift modes

# Repair setup to the margin of the stages after the tree
# With the margin set for the whole flow, the repair at the floorplan, which sees neither
# wires nor a tree, resized 22,896 cells, 16,712 of them into barred xp33 cells and 278 flops
# into SLVT x2 scan flops.
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_SETUP_SLACK_MARGIN)

# Read the functional constraints into a mode of their own
# The first named mode takes the place of the flow's unnamed one, with its constraints.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)

# Time scan shift beside it at both corners
# The tester drives both clocks in phase in shift, so paths from the fabric clock into the
# core clock's later tree miss hold there, and only this mode shows them to the repair.
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
puts "Modes: func and shift, each at the slow and fast corners"
