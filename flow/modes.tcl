# Functional and scan shift modes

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
