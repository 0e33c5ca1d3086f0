# glb_tile layout settings

include flow/kit.mk

export PLATFORM = asap7
export DESIGN_NAME = glb_tile
export DESIGN_NICKNAME = glb_tile
export ASAP7_USE_VT = $(KIT_VTS)

# Synthesized netlist and constraints
# The flow drops SDC_FILE after synthesis, so FLOW_SDC names the file that is read again
# after the clock tree. FLOW_SCAN_EN_FREE leaves scan_en free for hold repair on shift paths.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/glb_tile.v
export SDC_FILE = constraints/glb_tile.func.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SHIFT_SDC = constraints/glb_tile.shift.sdc
export FLOW_SCAN_EN_FREE = 1
export CORNER = WC

# Corners, memories in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# Outline: 3:2, long side north, 52% utilization with scan flops and macros
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FLOW_UTILIZATION = 0.52
export FLOW_ASPECT = 1.5
export FLOW_CORE_MARGIN = 1.08

# Scan flops in place of plain flops
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export FLOW_MACRO_HALO = 2.0
export FLOW_REGFILE_PIN_HALO = 5.0
export FLOW_PIN_CHANNEL = 8.0
export FLOW_WEST_BAND = 24.0
export FLOW_LINK_BAND = 4.0

# Rows and taps
export TAPCELL_TCL = flow/tapcell.tcl
export FLOW_TAP_PITCH = 25.0
export FLOW_ROW_MIN = 1.08

# Power grid
# The M5 straps are shared with the macro script, which keeps them clear of the register file pins.
export PDN_TCL = flow/pdn.tcl
export FLOW_M5_STRAP_WIDTH = 0.12
export FLOW_M5_STRAP_SPACING = 0.072
export FLOW_M5_STRAP_PITCH = 5.4
export FLOW_M5_STRAP_OFFSET = 0.3
export FLOW_REGFILE_STRAP_CLEARANCE = 1.5
export POST_PDN_TCL = flow/check_supply.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/link_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export FLOW_SCAN_CHAINS = 8
export FLOW_SCAN_STRIP = 10.0
export FLOW_SYNC_FIRST_STAGES = *first_stage*
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
# Every build places its pins from release 1.2's file, because the pin placer follows the
# logic and would move pins under the top's wires whenever the netlist changes
export FLOW_PIN_FILE = constraints/glb_tile.pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 12

# Setup margin: none before the tree, 30 ps from the tree on (flow/modes.tcl)
export SETUP_SLACK_MARGIN = 0
export FLOW_SETUP_SLACK_MARGIN = 30

# Global route: repair in both modes, hold only where it misses the margin, 10% reserve on M6
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export FLOW_M6_ROUTING_ADJUSTMENT = 0.1

# Detailed route: hold repair on extracted wires for the ends that the estimates missed
# The margin is sign-off's 10 ps and 4 ps for sign-off's own extraction, which timed the
# worst ends up to 3.2 ps lower than the flow does.
export FLOW_ROUTE_HOLD_MARGIN = 14
# Rounds of rerouting the nets of the router's last violations after the routed hold repair
export FLOW_ROUTE_CLEANUP_ROUNDS = 2
# The route stage drops HOLD_SLACK_MARGIN, so the flow's margin reaches its check by this name.
export FLOW_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Routing layers: signals on M1 to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree: LVT buffers, minimum width with double spacing on the root nets, each memory clock pin
# on a buffer of its own, fed from the tree level that clocks it ahead of its launching registers
# Leaves are filled up to 48 sinks, what a BUFx12f drove at the slew aim in release 1.0. Filled
# up to the default of 64, the leaves over the slew aim were split in two, and the dense
# flops of each clock gate came out in leaves of 27 on smaller cells (runs/23).
export PRE_CTS_TCL = flow/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx16f_ASAP7_75t_L -apply_ndr root_only -max_skew 60 -sink_clustering_size 48
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export FLOW_MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export FLOW_MEMORY_CLOCK_ADVANCE_PS = 15
export FLOW_MEMORY_CLOCK_LEVELS = 3
# Bound on a memory's clock advance on the routed layout, empty for none (flow/memory_clock_eco.tcl)
export FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS =
# Longest unbuffered wire after the tree's repair, in um, empty for no limit (flow/cts_repair.tcl)
export FLOW_MAX_WIRE_LENGTH =

# Routed layout: cells back to RVT where the extracted slack allows
export PRE_FILLCELL_TCL = flow/threshold_recovery.tcl
export FLOW_THRESHOLD_RECOVERY_GUARD_PS = 50

# Final report and GDS: resistance for the power layers, memories without a layout
export PRE_FINAL_REPORT_TCL = flow/power_layers.tcl
export GDS_ALLOW_EMPTY = fake.*

# Speed grade: the 1.2 GHz grade's own settings
ifeq ($(GRADE),1200)
include flow/grade_1200.mk
endif

# Wide derivative: the derivative's own settings
ifeq ($(GRADE),wide)
include flow/wide.mk
endif
