# glb_tile build

include tools/tools.mk
include tools/sim.mk
include flow/kit.mk

DESIGN := glb_tile
NUM_CORES := 8
N_COL ?=
DESIGN_FILE := $(if $(filter wide,$(GRADE)),designs/glb_tile_wide.json,design.json)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SHIFT_SDC := constraints/glb_tile.shift.sdc
SIGNOFF_ECO := signoff/glb_tile_eco.toml

# Build: empty for glb_tile at 1.06 GHz, 1200 for the grade glb_tile_1200 at 1.2 GHz, wide for
# the derivative glb_tile_wide at 1.06 GHz
# The grade and the derivative are built from synthesis on the updated kit: its Liberty without
# the banned cells at every stage, and its wire capacitance in the estimates and in extraction.
GRADE ?=
KIT_UPDATE := build/kit_update
BANNED_CELLS := $(KIT_UPDATE)/banned_cells.txt
ifeq ($(GRADE),)
BUILD := build/flow
FUNC_SDC := constraints/glb_tile.func.sdc
SIGNOFF := signoff/glb_tile.toml
CORE_PERIOD_PS := 943
VIEWS ?= build/views
GRADE_LIB_DIR := $(KIT_LIB_DIR)
FLOW_CONFIG := flow/config.mk
GRADE_INPUTS :=
GRADE_PLACE_INPUTS := constraints/glb_tile.pins
GRADE_ORFS :=
else ifeq ($(GRADE),1200)
BUILD := build/flow_1200
FUNC_SDC := constraints/glb_tile_1200.func.sdc
SIGNOFF := signoff/glb_tile_1200.toml
CORE_PERIOD_PS := 833
VIEWS ?= build/views_1200
CHECKS := build/checks_1200
LAYOUT_IMAGE := doc/images/glb_tile_1200.png
GRADE_LIB_DIR := $(KIT_UPDATE)/lib
FLOW_CONFIG := flow/config.mk flow/grade_1200.mk
GRADE_INPUTS := $(BANNED_CELLS)
GRADE_PLACE_INPUTS := constraints/glb_tile.pins flow/spare_cells.tcl
# The grade's own settings, for the cells that its layout repairs must not pick
include flow/grade_1200.mk
GRADE_ORFS := GRADE=$(GRADE) SDC_FILE=$(FUNC_SDC) LIB_DIR=$(KIT_UPDATE)/lib RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	LAYER_PARASITICS_FILE=$(KIT_UPDATE)/setRC.tcl
# The updated kit's Liberty at the slow corner, found once the kit update is built
SLOW_CELL_LIBS = $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(wildcard $(GRADE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
else ifeq ($(GRADE),wide)
BUILD := build/flow_wide
FUNC_SDC := constraints/glb_tile_wide.func.sdc
SHIFT_SDC := constraints/glb_tile_wide.shift.sdc
SIGNOFF := signoff/glb_tile_wide.toml
CORE_PERIOD_PS := 943
VIEWS ?= build/views_wide
CHECKS := build/checks_wide
LAYOUT_IMAGE := doc/images/glb_tile_wide.png
GRADE_LIB_DIR := $(KIT_UPDATE)/lib
FLOW_CONFIG := flow/config.mk flow/wide.mk
GRADE_INPUTS := $(BANNED_CELLS)
GRADE_PLACE_INPUTS := constraints/glb_tile.pins flow/spare_cells.tcl
# The derivative's own settings, for the cells that its layout repairs must not pick
include flow/wide.mk
GRADE_ORFS := GRADE=$(GRADE) SDC_FILE=$(FUNC_SDC) LIB_DIR=$(KIT_UPDATE)/lib RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	LAYER_PARASITICS_FILE=$(KIT_UPDATE)/setRC.tcl
SLOW_CELL_LIBS = $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(wildcard $(GRADE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
else
$(error GRADE is empty for glb_tile, 1200 for glb_tile_1200 or wide for glb_tile_wide, not $(GRADE))
endif
# Cells barred in layout on the updated kit, besides the xp33 cells that LAYOUT_DONT_USE bars everywhere
KIT_UPDATE_DONT_USE := SDFHx1_ASAP7_75t_SL

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/base
LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
STAMPS := $(BUILD)/stamps

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE all synth floorplan global_place place cts route final equivalence early \
	floorplan_check floorplan_check_fails cell_mix hold_breakdown paths images layout_image clock_insertion \
	clock_insertion_fails clock_tree groups layout_groups same_slot same_slot_fails grade_files grade_files_fails grade_cells route_overflow_fails hold_count hold_count_eco hold_count_fails views views_read views_read_eco views_read_fails signoff bench buffet_rules buffet_rules_fails kit_update eco views_eco clock_insertion_eco eco_cells eco_cells_fails eco_trial eco_trial_fails eco_table model ci clean meco_synth meco spare_check spare_check_fails views_meco views_read_meco same_slot_meco clock_insertion_meco hold_count_meco scan_flush_meco reset_x_meco reset_skew_meco meco_table

.DEFAULT_GOAL := all
all: place

# Stage runner: the layout flow on this design's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE) $(if $(GRADE),$(KIT_UPDATE_DONT_USE) $(FLOW_EXTRA_DONT_USE))" $(GRADE_ORFS)
run_script = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3)

# Stamps: a stage reruns when the content of its inputs changes, not their dates
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stage $(1): inputs changed"; fi
endef

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
$(eval $(call stamp,synth,$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk $(FUNC_SDC) $(GRADE_INPUTS),N_COL=$(N_COL) GRADE=$(GRADE)))
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesis,$(SYNTH_DIR))
	python3 scripts/cell_mix.py --lib-dir $(GRADE_LIB_DIR) $(if $(GRADE),--banned $(BANNED_CELLS)) $@ | tee $(SYNTH_DIR)/cell_mix.txt

# Floorplan: outline, constraint check, scan swap, macros, taps, power grid
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_CONFIG) flow/kit.mk flow/outline.tcl \
	flow/scan_cells.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/check_supply.tcl flow/check_constraints.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-yosys do-1_synth
	$(call run_script,flow/check_constraints.tcl,1_3_check_func,FLOW_CHECK_SDC=$(FUNC_SDC))
	$(call run_script,flow/check_constraints.tcl,1_3_check_shift,FLOW_CHECK_SDC=$(SHIFT_SDC))
	$(ORFS) do-floorplan
	$(call run_script,flow/write_def.tcl,2_5_def,FLOW_STAGE=2_floorplan)

# Global placement: link registers, pins, scan stitching
GLOBAL_PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) flow/link_flops.tcl flow/link_regions.tcl \
	flow/scan_stitch.tcl flow/pins.tcl flow/global_place_post.tcl flow/check_setup.tcl flow/check_supply.tcl $(GRADE_PLACE_INPUTS)
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS)))
global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call run_script,flow/write_def.tcl,3_3_def,FLOW_STAGE=3_3_place_gp)

# Detailed placement: design repair and legal placement
$(eval $(call stamp,place,$(RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG)))
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call run_script,flow/write_def.tcl,3_6_def,FLOW_STAGE=3_place)

# Clock tree
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(FLOW_CONFIG) flow/clock_tree.tcl flow/cts_repair.tcl flow/static_selects.tcl flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC),HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)))
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts
	$(call run_script,flow/write_def.tcl,4_2_def,FLOW_STAGE=4_cts)

# Global and detailed routing, fill cells
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb $(FLOW_CONFIG) flow/modes.tcl flow/global_route_pre.tcl flow/static_selects.tcl $(ROUTE_OVERFLOW_SCRIPT) $(POST_DETAIL_ROUTE_TCL) flow/route_cleanup.tcl flow/memory_clock_eco.tcl flow/threshold_recovery.tcl flow/power_layers.tcl $(FUNC_SDC) $(SHIFT_SDC),HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)))
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_1_grt
	$(ROUTE_OVERFLOW) $(LOGS)/5_1_grt.log | tee $(REPORTS)/route_overflow.txt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@violations=$$(grep -c "violation type" $(REPORTS)/5_route_drc.rpt || true); \
		echo "Route: $$violations router violations"; test "$$violations" -eq 0
	$(call run_script,flow/write_def.tcl,5_4_def,FLOW_STAGE=5_route)

# Metal fill, final report and GDS
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(FLOW_CONFIG) flow/power_layers.tcl))
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish do-gds

# Kit update: the late release applied to a run-time copy of the kit
$(eval $(call stamp,kit_update,scripts/kit_update.py flow/kit.mk))
kit_update: $(BANNED_CELLS)
$(BANNED_CELLS): $(STAMPS)/kit_update
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE)

# ECO: the frozen routed layout taken to the updated kit, as a flow variant of its own
$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.gds ;
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco LIB_DIR=$(KIT_UPDATE)/lib RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	LAYER_PARASITICS_FILE=$(KIT_UPDATE)/setRC.tcl DONT_USE_CELLS="$(LAYOUT_DONT_USE) SDFHx1_ASAP7_75t_SL" \
	ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)
# Setup margin at SS and hold margin at FF that the ECO keeps, in ps, as the goals in
# signoff/glb_tile_eco.toml
ECO_SETUP_TARGET := 20
ECO_HOLD_TARGET := 10
$(eval $(call stamp,eco,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(BANNED_CELLS) flow/eco.tcl $(ECO_ROUTED_REPAIR_TCL) flow/config.mk flow/modes.tcl,ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)))
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_frozen.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_ORFS) do-6_report do-gds

# Equivalence of the globally placed netlist with the RTL
$(eval $(call stamp,equivalence,$(RESULTS)/3_3_place_gp.odb $(RTL_FILES) tools/equivalence.yaml tools/tools.mk flow/write_netlist.tcl,N_COL=$(N_COL)))
equivalence: $(BUILD)/equivalence/proved
$(BUILD)/equivalence/proved: $(STAMPS)/equivalence
	$(call run_script,flow/write_netlist.tcl,3_7_netlist,FLOW_STAGE=3_3_place_gp)
	$(call equivalence,$(BUILD)/equivalence,$(RESULTS)/3_3_place_gp.equivalence.v,$(SYNTH_DIR)/stages)
	touch $@

# Sign-off's early checks on the placed design
early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF) --early $(RESULTS)/3_3_place_gp.def

# Floorplan and scan targets on the placed design
floorplan_check: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_3_place_gp.def --lef $(KIT_DIR)/lef $(addprefix --config ,$(FLOW_CONFIG))

# The floorplan check must fail on a known bad layout
floorplan_check_fails:
	@mkdir -p build
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --lef $(KIT_DIR)/lef --config flow/config.mk \
		--expect-failure "outline,macro orientation,register file tracks,register file straps,pin sides,clock pin,routing layers,scan chains"
	python3 scripts/check_floorplan.py --def tests/cases/shared_link_flop.def --lef $(KIT_DIR)/lef --config flow/config.mk \
		--expect-failure "link registers" | tee build/shared_link_flop.log
	@grep -q "FAIL link registers: .*drain_valid to u_core_reset.second_stage 25.8 um" build/shared_link_flop.log || \
		{ echo "floorplan_check_fails: the shared synchronizer flop was not judged at drain_valid"; exit 1; }

# SLVT share of the placed cells
cell_mix: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/cell_mix.py --lib-dir $(GRADE_LIB_DIR) $(if $(GRADE),--banned $(BANNED_CELLS)) --def $(RESULTS)/3_3_place_gp.def --max-slvt 35

# Worst paths of a saved stage
PATHS_STAGE ?= 3_place
paths: $(RESULTS)/$(PATHS_STAGE).odb
	$(call run_script,flow/report_paths.tcl,$(PATHS_STAGE)_paths,FLOW_STAGE=$(PATHS_STAGE))

# Worst setup path of each group of a routed layout at the slow corner, for layouts outside
# the flow's folders too: GROUPS_DEF, GROUPS_SPEF, GROUPS_LIB_DIR and GROUPS_SDC
GROUPS_DEF ?= $(RESULTS)/6_final.def
GROUPS_SPEF ?= $(RESULTS)/6_final.spef
GROUPS_LIB_DIR ?= $(GRADE_LIB_DIR)
GROUPS_SDC ?= $(FUNC_SDC)
GROUPS_LOG ?= $(REPORTS)/path_groups_SS.log
layout_groups:
	@mkdir -p $(dir $(GROUPS_LOG))
	GROUPS_CORNER=SS GROUPS_LIBS="$(call corner_libs_in,SS,$(GROUPS_LIB_DIR))" GROUPS_LEFS="$(IMAGE_LEFS)" \
		GROUPS_DEF=$(GROUPS_DEF) GROUPS_SPEF=$(GROUPS_SPEF) GROUPS_SDC=$(GROUPS_SDC) \
		openroad -exit -no_init -threads 4 scripts/path_groups_layout.tcl > $(GROUPS_LOG) 2>&1 || { tail -20 $(GROUPS_LOG); exit 1; }
	@grep "^GROUP" $(GROUPS_LOG)

# Worst setup path of each group of a saved stage, with its logic depth
groups: $(RESULTS)/$(PATHS_STAGE).odb
	$(call run_script,flow/report_groups.tcl,$(PATHS_STAGE)_groups,FLOW_STAGE=$(PATHS_STAGE))
	@grep "^GROUP" $(LOGS)/$(PATHS_STAGE)_groups.log

# Pictures of the saved stages, drawn by OpenROAD from DEF
IMAGE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
images: $(RESULTS)/3_3_place_gp.odb
	@for stage in 2_floorplan 3_3_place_gp 3_place; do \
		[ -f $(RESULTS)/$$stage.def ] || continue; \
		echo "images: $$stage"; \
		FLOW_IMAGE_LEFS="$(IMAGE_LEFS)" FLOW_IMAGE_DEF=$(RESULTS)/$$stage.def FLOW_IMAGE_PNG=$(REPORTS)/$$stage.png \
			QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(REPORTS)/$$stage.image.log 2>&1; \
	done

# Picture of the floorplan for the README, from the routed layout
# The layout is drawn at four times the width and then scaled down, because the viewer
# leaves out every cell that would be smaller than a pixel.
LAYOUT_IMAGE ?= doc/images/glb_tile.png
LAYOUT_IMAGE_WIDTH := 460
layout_image: $(RESULTS)/6_final.gds
	@mkdir -p $(dir $(LAYOUT_IMAGE))
	FLOW_IMAGE_LEFS="$(IMAGE_LEFS)" FLOW_IMAGE_DEF=$(RESULTS)/6_final.def FLOW_IMAGE_PNG=$(REPORTS)/6_final.floorplan.png \
		FLOW_IMAGE_WIDTH=$$((4 * $(LAYOUT_IMAGE_WIDTH))) FLOW_IMAGE_FLOORPLAN=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/image.tcl > $(REPORTS)/6_final.image.log 2>&1 || { tail -20 $(REPORTS)/6_final.image.log; exit 1; }
	klayout -zz -rd source=$(REPORTS)/6_final.floorplan.png -rd target=$(LAYOUT_IMAGE) -rd width=$(LAYOUT_IMAGE_WIDTH) \
		-r scripts/shrink_image.py
	@echo "layout_image: $(LAYOUT_IMAGE), $$(stat -c %s $(LAYOUT_IMAGE)) bytes"

# Core clock insertion delay and skew on the routed design at each corner
# Limits of the specification and the design targets derived from them, in ps
CLOCK_CORNERS := SS TT FF
CLOCK_LIMITS := CLOCK_MAX_INSERTION_PS=350 CLOCK_MAX_SKEW_PS=80 CLOCK_TARGET_INSERTION_PS=300 CLOCK_TARGET_SKEW_PS=60 \
	$(if $(filter wide,$(GRADE)),CLOCK_MEMORIES=8 CLOCK_MEMORY_PINS=12)
# Memory clock advance that the clock tree aims at, read from the flow settings
CLOCK_MEMORY_ADVANCE_PS := $(shell cat $(FLOW_CONFIG) | sed -n 's/^export FLOW_MEMORY_CLOCK_ADVANCE_PS *= *//p' | tail -n 1)
corner_libs_in = $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(firstword $(wildcard $(2)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(MACRO_LIBS)
corner_libs = $(call corner_libs_in,$(1),$(GRADE_LIB_DIR))
CLOCK_RESULTS ?= $(RESULTS)
CLOCK_REPORTS ?= $(REPORTS)
CLOCK_LIB_DIR ?= $(GRADE_LIB_DIR)
clock_run = CLOCK_CORNER=$(1) CLOCK_LIBS="$(call corner_libs_in,$(1),$(CLOCK_LIB_DIR))" CLOCK_LEFS="$(IMAGE_LEFS)" \
	CLOCK_DEF=$(CLOCK_RESULTS)/6_final.def CLOCK_SPEF=$(CLOCK_RESULTS)/6_final.spef CLOCK_SDC=$(FUNC_SDC) \
	$(CLOCK_LIMITS) CLOCK_MEMORY_ADVANCE_PS=$(CLOCK_MEMORY_ADVANCE_PS) $(2) openroad -exit -no_init scripts/clock_insertion.tcl

clock_insertion: $(CLOCK_RESULTS)/6_final.gds
	@mkdir -p $(CLOCK_REPORTS); failed=0; $(foreach corner,$(CLOCK_CORNERS), \
		echo "clock_insertion: $(corner)"; \
		$(call clock_run,$(corner)) > $(CLOCK_REPORTS)/clock_insertion_$(corner).log 2>&1 || failed=1; \
		grep -E "^(PASS|FAIL|FIGURE|Clock insertion:)" $(CLOCK_REPORTS)/clock_insertion_$(corner).log || { echo "clock_insertion: no result at $(corner)"; failed=1; };) \
	test $$failed -eq 0

# The same on the ECO's layout, with the updated kit
clock_insertion_eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory clock_insertion CLOCK_RESULTS=$(ECO_RESULTS) CLOCK_REPORTS=$(ECO_REPORTS) \
		CLOCK_LIB_DIR=$(KIT_UPDATE)/lib

# The clock check must fail on a limit that the tree exceeds
clock_insertion_fails: $(RESULTS)/6_final.gds
	@echo "clock_insertion_fails: SS with a 100 ps insertion limit"
	@if $(call clock_run,SS,CLOCK_MAX_INSERTION_PS=100) > $(REPORTS)/clock_insertion_bad.log 2>&1; then \
		echo "clock_insertion_fails: the check passed a 100 ps limit"; exit 1; fi
	@grep -q "^FAIL clock insertion at SS" $(REPORTS)/clock_insertion_bad.log && grep "^FAIL" $(REPORTS)/clock_insertion_bad.log
	@echo "clock_insertion_fails: failed as it must"

# Hand-off views: GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC of both modes
# Each Liberty view comes from a session with one corner loaded, and from constraints without
# set_driving_cell, whose cell would otherwise be counted into every arc from the clock port.
# The shift constraints are written in a session of their own at SS, in the same way.
# The ECO's views come from its own layout and the updated kit's Liberty.
VIEWS ?= build/views
VIEW_RESULTS ?= $(RESULTS)
VIEW_LIB_DIR ?= $(GRADE_LIB_DIR)
VIEW_CORNERS := SS TT FF
view_run = VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs_in,$(1),$(VIEW_LIB_DIR))" VIEW_ODB=$(VIEW_RESULTS)/6_final.odb \
	VIEW_SDC=$(VIEWS)/glb_tile.views.sdc VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef VIEW_DIR=$(VIEWS) $(2) \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/write_views.tcl

views: $(VIEW_RESULTS)/6_final.gds
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(VIEWS)/glb_tile.views.sdc
	grep -v "^set_driving_cell" $(SHIFT_SDC) > $(VIEWS)/glb_tile.views_shift.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call view_run,$(corner)) > $(VIEWS)/views_$(corner).log 2>&1 || { tail -20 $(VIEWS)/views_$(corner).log; exit 1; };)
	$(call view_run,SS,VIEW_MODE=shift VIEW_SDC=$(VIEWS)/glb_tile.views_shift.sdc) > $(VIEWS)/views_shift.log 2>&1 || { tail -20 $(VIEWS)/views_shift.log; exit 1; }
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/glb_tile.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/glb_tile.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/glb_tile.spef
	@for file in $(addprefix $(VIEWS)/glb_tile,.gds .lef .pins .v .spef .sdc .shift.sdc $(patsubst %,_%.lib,$(VIEW_CORNERS))); do \
		test -s $$file || { echo "views: $$file missing"; exit 1; }; echo "views: $$file"; \
	done

views_eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=build/views_eco VIEW_RESULTS=$(ECO_RESULTS) VIEW_LIB_DIR=$(KIT_UPDATE)/lib

# Views read back as the top reads them: the LEF against the pin order file and the netlist,
# then each corner's timing model in a session of its own, under a wrapper, against the port budgets
# Port budgets of the specification and the clock uncertainty, in ps
PORT_BUDGETS := PORT_CORE_PERIOD_PS=$(CORE_PERIOD_PS) PORT_FABRIC_PERIOD_PS=2500 PORT_SETUP_UNCERTAINTY_PS=28 \
	PORT_HOLD_UNCERTAINTY_PS=8 PORT_LINK_INPUT_PS=380 PORT_LINK_OUTPUT_PS=425 PORT_AHB_PS=1250
VIEWS_READ ?= $(VIEWS)_read
VIEWS_PINS ?= $(VIEWS)/glb_tile.pins
views_read_run = VIEWS_READ_CORNER=$(1) VIEWS_READ_LIB=$(VIEWS)/glb_tile_$(1).lib \
	VIEWS_READ_LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(VIEWS)/glb_tile.lef" \
	VIEWS_READ_DRIVER_LIB=$(firstword $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*)) \
	VIEWS_READ_WRAPPER=$(VIEWS_READ)/glb_tile_wrapper.v VIEWS_READ_UNUSED=$(VIEWS_READ)/unused_ports.txt $(PORT_BUDGETS) \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/read_views.tcl

views_read:
	@rm -rf $(VIEWS_READ) && mkdir -p $(VIEWS_READ)
	@failed=0; \
	echo "views_read: pins of $(VIEWS)"; \
	for file in $(addprefix $(VIEWS)/glb_tile,.lef .v $(patsubst %,_%.lib,$(VIEW_CORNERS))) $(VIEWS_PINS); do \
		test -s $$file || { echo "FAIL views_read: $$file missing"; failed=1; }; \
	done; \
	python3 scripts/check_view_pins.py --lef $(VIEWS)/glb_tile.lef --pins $(VIEWS_PINS) --netlist $(VIEWS)/glb_tile.v \
		--wrapper $(VIEWS_READ)/glb_tile_wrapper.v --unused $(VIEWS_READ)/unused_ports.txt > $(VIEWS_READ)/pins.log 2>&1 || failed=1; \
	cat $(VIEWS_READ)/pins.log; \
	grep -q "^View pins: 0 failures" $(VIEWS_READ)/pins.log || failed=1; \
	$(foreach corner,$(VIEW_CORNERS),echo "views_read: timing model at $(corner)"; \
		$(call views_read_run,$(corner)) > $(VIEWS_READ)/read_$(corner).log 2>&1 || failed=1; \
		grep -E "^(PASS|FAIL|FIGURE|NOTE|ARCS)" $(VIEWS_READ)/read_$(corner).log; \
		grep -q "^Views read: corner $(corner), 0 failures" $(VIEWS_READ)/read_$(corner).log || \
			{ echo "FAIL views_read: the session at $(corner) ended without passing"; grep -E "^(Error|\[ERROR)" $(VIEWS_READ)/read_$(corner).log; failed=1; };) \
	passed=$$(cat $(VIEWS_READ)/*.log | grep -c "^PASS" || true); \
	failures=$$(cat $(VIEWS_READ)/*.log | grep -c "^FAIL" || true); \
	echo "views_read: $$passed passed, $$failures failed"; \
	test $$failed -eq 0 && test $$failures -eq 0

views_read_eco:
	$(MAKE) --no-print-directory views_read VIEWS=build/views_eco VIEW_LIB_DIR=$(KIT_UPDATE)/lib

# The views check must fail on a pin order file with one pin on the wrong edge
views_read_fails:
	@mkdir -p build/views_read_bad
	awk '$$1 == "fill_valid" { $$3 = "E" } { print }' $(VIEWS)/glb_tile.pins > build/views_read_bad/glb_tile.pins
	@test "$$(diff $(VIEWS)/glb_tile.pins build/views_read_bad/glb_tile.pins | grep -c '^>')" -eq 1 || \
		{ echo "views_read_fails: fill_valid was not moved"; exit 1; }
	@if $(MAKE) --no-print-directory views_read VIEWS_PINS=build/views_read_bad/glb_tile.pins \
		VIEWS_READ=build/views_read_bad/read > build/views_read_bad/views_read.log 2>&1; then \
		echo "views_read_fails: the check passed fill_valid on the east edge"; exit 1; fi
	@grep "^FAIL" build/views_read_bad/views_read.log
	@grep -q "^FAIL pin edge: 1 of 370 pins differ: fill_valid on N in the LEF, E in the pin order file" build/views_read_bad/views_read.log || \
		{ echo "views_read_fails: the check did not name fill_valid's edge"; exit 1; }
	@echo "views_read_fails: fill_valid on the wrong edge failed the check, as it must"

# Same slot at the top: the 1.2 GHz grade's or the wide derivative's LEF abstract and pin order
# against glb_tile's
# Outline, pin set and order, and each pin's direction, layer and shapes must be equal.
SLOT_BASE_VIEWS := build/views
SLOT_GRADE_VIEWS := $(if $(filter wide,$(GRADE)),build/views_wide,build/views_1200)
SLOT_BAD := build/checks/same_slot_fails
same_slot_run = python3 scripts/compare_abstracts.py --lef $(SLOT_BASE_VIEWS)/glb_tile.lef --pins $(SLOT_BASE_VIEWS)/glb_tile.pins \
	--other-lef $(1)/glb_tile.lef --other-pins $(1)/glb_tile.pins
same_slot:
	$(call same_slot_run,$(SLOT_GRADE_VIEWS))

# The comparison must fail on a copy of the grade's views with fill_valid moved by two M5 tracks
same_slot_fails:
	@rm -rf $(SLOT_BAD) && mkdir -p $(SLOT_BAD)
	cp $(SLOT_GRADE_VIEWS)/glb_tile.pins $(SLOT_BAD)/glb_tile.pins
	awk '/^ *PIN fill_valid$$/ { inside = 1 } inside && /^ *RECT / && !moved { $$2 += 0.288; $$4 += 0.288; moved = 1 } \
		/^ *END fill_valid$$/ { inside = 0 } { print }' $(SLOT_GRADE_VIEWS)/glb_tile.lef > $(SLOT_BAD)/glb_tile.lef
	@test "$$(diff $(SLOT_GRADE_VIEWS)/glb_tile.lef $(SLOT_BAD)/glb_tile.lef | grep -c '^>')" -eq 1 || \
		{ echo "same_slot_fails: fill_valid was not moved"; exit 1; }
	@if $(call same_slot_run,$(SLOT_BAD)) > $(SLOT_BAD)/run.log; then \
		cat $(SLOT_BAD)/run.log; echo "same_slot_fails: the check passed a moved pin"; exit 1; fi
	@grep "^FAIL" $(SLOT_BAD)/run.log
	@grep -q "^FAIL pin shapes: 1 differences: fill_valid: M7 RECT " $(SLOT_BAD)/run.log || \
		{ echo "same_slot_fails: the check did not name fill_valid"; exit 1; }
	@echo "same_slot_fails: the moved fill_valid failed the check, as it must"

# The ECO's own targets: no banned cell, the SLVT share, and the before and after table
eco_cells: $(ECO_RESULTS)/6_final.gds
	python3 scripts/cell_mix.py --lib-dir $(KIT_UPDATE)/lib --def $(ECO_RESULTS)/6_final.def --banned $(BANNED_CELLS) --max-slvt 35

# The banned-cell count must fail on a layout that uses a banned cell
eco_cells_fails: $(BANNED_CELLS)
	@mkdir -p $(ECO_REPORTS)
	@if python3 scripts/cell_mix.py --lib-dir $(KIT_UPDATE)/lib --def tests/cases/banned_cell.def \
		--banned $(BANNED_CELLS) > $(ECO_REPORTS)/eco_cells_bad.log 2>&1; then \
		echo "eco_cells_fails: a layout with a banned cell passed"; exit 1; fi
	@grep "^Banned instances: 1: FAIL" $(ECO_REPORTS)/eco_cells_bad.log
	@echo "eco_cells_fails: failed as it must"

# ECO trial: banned cells planted in a copy of the frozen layout and replaced by the ECO script,
# run as make eco runs it but in a flow variant of its own, then checked against the frozen layout
ECO_TRIAL_BAD := build/eco_trial_fails
eco_trial_dir = $(BUILD)/$(1)/asap7/$(DESIGN)/$(2)

# Run the trial in flow variant $(1) with ECO script $(2)
# The later FLOW_VARIANT on the command line takes the place of the ECO's own.
define eco_trial_run
rm -rf $(foreach kind,results reports logs objects,$(call eco_trial_dir,$(kind),$(1))); \
mkdir -p $(foreach kind,results reports logs,$(call eco_trial_dir,$(kind),$(1))); \
status=0; stopped=""; start=$$SECONDS; \
echo "eco_trial: planting banned cells in $(call eco_trial_dir,results,$(1))/6_0_frozen.odb"; \
$(ORFS) FLOW_VARIANT=$(1) ECO_TRIAL_FROZEN=$(RESULTS)/6_final.odb run RUN_SCRIPT=tests/eco/plant_banned.tcl \
	RUN_LOG_NAME_STEM=6_0_plant > /dev/null 2>&1 || stopped="planting"; \
grep -E "^plant: [0-9]+ |^\[ERROR" $(call eco_trial_dir,logs,$(1))/6_0_plant.log || true; \
echo "eco_trial: planted in $$((SECONDS - start)) s"; \
if [ -z "$$stopped" ]; then \
	for name in 6_0_frozen 6_1_fill 6_final; do cp $(RESULTS)/6_final.sdc $(call eco_trial_dir,results,$(1))/$$name.sdc; done; \
	start=$$SECONDS; echo "eco_trial: running $(2) on the updated kit"; \
	$(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=6_0_eco > /dev/null 2>&1 || \
		stopped="$(2)"; \
	grep -E "^ECO: (banned|before|after|repair|no repair)|^\[ERROR" $(call eco_trial_dir,logs,$(1))/6_0_eco.log || true; \
	echo "eco_trial: ECO script took $$((SECONDS - start)) s"; \
	start=$$SECONDS; echo "eco_trial: final report and GDS"; \
	$(ECO_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds > $(call eco_trial_dir,logs,$(1))/6_report_gds.log 2>&1 || \
		{ stopped="$$stopped final report"; grep -E "^\[ERROR" $(call eco_trial_dir,logs,$(1))/6_report_gds.log | head -5; }; \
	echo "eco_trial: final report and GDS took $$((SECONDS - start)) s"; \
fi; \
python3 tests/eco/check_trial.py --planted $(call eco_trial_dir,reports,$(1))/planted.txt \
	--eco-report $(call eco_trial_dir,reports,$(1))/eco.txt --log $(call eco_trial_dir,logs,$(1))/6_0_eco.log \
	--drc $(call eco_trial_dir,reports,$(1))/eco_drc.rpt --frozen-def $(RESULTS)/6_final.def \
	--trial-def $(call eco_trial_dir,results,$(1))/6_final.def --banned $(BANNED_CELLS) --lib-dir $(KIT_UPDATE)/lib \
	--lef $(IMAGE_LEFS) --setup-target $(ECO_SETUP_TARGET) --hold-target $(ECO_HOLD_TARGET) --stopped "$$stopped" || status=1; \
test $$status -eq 0
endef

eco_trial: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(BANNED_CELLS)
	@$(call eco_trial_run,eco_trial,flow/eco.tcl)

# The trial must fail with a copy of the ECO script whose replacement loop skips every cell
eco_trial_fails: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(BANNED_CELLS)
	@mkdir -p $(ECO_TRIAL_BAD)
	sed 's/if {!\[regexp \$$banned_pattern \$$master\]} {/if {1} {/' flow/eco.tcl > $(ECO_TRIAL_BAD)/eco.tcl
	@test "$$(diff flow/eco.tcl $(ECO_TRIAL_BAD)/eco.tcl | grep -c '^>')" -eq 1 || \
		{ echo "eco_trial_fails: the test for banned cells was not found"; exit 1; }
	@echo "eco_trial_fails: running the trial with $(ECO_TRIAL_BAD)/eco.tcl, output in $(ECO_TRIAL_BAD)/eco_trial.log"
	@if ( $(call eco_trial_run,eco_trial_bad,$(ECO_TRIAL_BAD)/eco.tcl) ) > $(ECO_TRIAL_BAD)/eco_trial.log 2>&1; then \
		echo "eco_trial_fails: the trial passed without the replacement loop"; exit 1; fi
	@grep -E "^(FAIL|eco_trial: [0-9]+ passed)" $(ECO_TRIAL_BAD)/eco_trial.log
	@grep -q "^FAIL replaced: " $(ECO_TRIAL_BAD)/eco_trial.log && grep -q "^FAIL banned: " $(ECO_TRIAL_BAD)/eco_trial.log || \
		{ echo "eco_trial_fails: the replacement checks did not fail"; exit 1; }
	@echo "eco_trial_fails: failed as it must"

# Stand-in for sign-off's frozen check while the ECO changes nothing
# That check stops when the final layout equals its start, so the ECO's layout is compared with
# the frozen one here: equal DEF files keep ports, pins, order, outline, logic and clock tree.
# Release 1.0's ECO changed no cell. Release 1.1's resizes cells, the frozen check measures
# them, and make signoff no longer runs this pair.
ECO_UNCHANGED_BAD := build/eco_unchanged_fails
eco_unchanged_run = if cmp -s $(1) $(2); then \
	echo "eco_unchanged: PASS, $(2) equals $(1): no cell added, moved or changed"; \
	else echo "eco_unchanged: FAIL, $(2) differs from $(1) at $$(cmp $(1) $(2) | head -1)"; exit 1; fi

eco_unchanged: $(ECO_RESULTS)/6_final.gds
	@$(call eco_unchanged_run,$(RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.def)

# The comparison must fail on a copy of the ECO's layout with one cell moved by one site
eco_unchanged_fails: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_UNCHANGED_BAD)
	perl -pe '$$inside = 1 if /^COMPONENTS/; $$moved = 1 if $$inside && !$$moved && s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e' \
		$(ECO_RESULTS)/6_final.def > $(ECO_UNCHANGED_BAD)/6_final.def
	@test "$$(diff $(ECO_RESULTS)/6_final.def $(ECO_UNCHANGED_BAD)/6_final.def | grep -c '^>')" -eq 1 || \
		{ echo "eco_unchanged_fails: no cell was moved in the copy"; exit 1; }
	@if ( $(call eco_unchanged_run,$(RESULTS)/6_final.def,$(ECO_UNCHANGED_BAD)/6_final.def) ); then \
		echo "eco_unchanged_fails: a moved cell passed"; exit 1; fi
	@echo "eco_unchanged_fails: failed as it must"

# Clock tree by level, leaf and clock gate, from the database after the tree
clock_tree: $(RESULTS)/4_cts.odb
	TREE_ODB=$< TREE_OUT=$(REPORTS)/clock_tree.txt $(OPENROAD_EXE) -exit -no_init scripts/clock_tree_dump.tcl
	python3 scripts/clock_tree_stats.py tree=$(REPORTS)/clock_tree.txt | tee $(REPORTS)/clock_tree_stats.txt

# The overflow check must fail on a copy of the global route log whose last update left edges over capacity
ROUTE_OVERFLOW_BAD := build/checks/route_overflow_fails
route_overflow_fails: $(RESULTS)/5_route.odb
	@mkdir -p $(ROUTE_OVERFLOW_BAD)
	@cp $(LOGS)/5_1_grt.log $(ROUTE_OVERFLOW_BAD)/5_1_grt.log
	@echo "[INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks." >> $(ROUTE_OVERFLOW_BAD)/5_1_grt.log
	@if $(ROUTE_OVERFLOW) $(ROUTE_OVERFLOW_BAD)/5_1_grt.log > $(ROUTE_OVERFLOW_BAD)/run.log; then \
		cat $(ROUTE_OVERFLOW_BAD)/run.log; echo "route_overflow_fails: the check passed a route left over capacity"; exit 1; fi
	@grep -E "^(FIGURE|FAIL)" $(ROUTE_OVERFLOW_BAD)/run.log
	@grep -q "^FAIL route overflow: 3 gcell edges over capacity" $(ROUTE_OVERFLOW_BAD)/run.log
	@echo "route_overflow_fails: failed as it must"

# Hold buffers of the routed layout against the release bound
HOLD_BUFFER_BOUND := 1685
HOLD_COUNT_BAD := build/checks/hold_count_fails
HOLD_COUNT_REPEAT := s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 + $$ENV{ADDED}) . " ;"/e; print; if (/^ *- hold\d+ /) { for $$n (1 .. $$ENV{COPIES}) { ($$line = $$_) =~ s/- hold(\d+) /- hold$${1}0$$n /; print $$line } }
hold_count: $(RESULTS)/6_final.gds
	python3 scripts/hold_count.py --def $(RESULTS)/6_final.def --max $(HOLD_BUFFER_BOUND)

hold_count_eco: $(ECO_RESULTS)/6_final.gds
	python3 scripts/hold_count.py --def $(ECO_RESULTS)/6_final.def --max $(HOLD_BUFFER_BOUND)

# The count must fail on a copy of the layout whose hold buffers are repeated past the bound
hold_count_fails: $(RESULTS)/6_final.gds
	@mkdir -p $(HOLD_COUNT_BAD)
	@held=$$(grep -c '^ *- hold[0-9]* ' $(RESULTS)/6_final.def || true); \
	[ $$held -gt 0 ] || { echo "hold_count_fails: no hold buffer in the layout to repeat"; exit 1; }; \
	copies=$$(( $(HOLD_BUFFER_BOUND) / held + 1 )); \
	echo "hold_count_fails: $$held hold buffers, each repeated $$copies times"; \
	ADDED=$$(( held * copies )) COPIES=$$copies perl -ne '$(HOLD_COUNT_REPEAT)' $(RESULTS)/6_final.def > $(HOLD_COUNT_BAD)/6_final.def
	@if python3 scripts/hold_count.py --def $(HOLD_COUNT_BAD)/6_final.def --max $(HOLD_BUFFER_BOUND) > $(HOLD_COUNT_BAD)/run.log; then \
		cat $(HOLD_COUNT_BAD)/run.log; echo "hold_count_fails: the count passed a layout over its bound"; exit 1; fi
	@grep -E "^(FIGURE|FAIL)" $(HOLD_COUNT_BAD)/run.log
	@grep -q "^FAIL hold count: [0-9]* hold buffers, over the bound" $(HOLD_COUNT_BAD)/run.log
	@echo "hold_count_fails: failed as it must"

ECO_TABLE := runs/eco_table.rst
eco_table: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_table.py --before build/signoff/glb_tile/report.json --after build/signoff/glb_tile-eco/report.json \
		--before-def $(RESULTS)/6_final.def --after-def $(ECO_RESULTS)/6_final.def --banned $(BANNED_CELLS) -o $(ECO_TABLE)

# Whole sign-off from a clean checkout, then the project's own checks on the routed design,
# the same for the ECO on the updated kit, then for the 1.2 GHz grade, and last for the
# grade's metal-only ECO
# Each whole run writes its figures to runs/signoff.csv, which later runs are compared with.
# The own checks run even when sign-off fails, and the target fails if any of them did.
GRADE_SIGNOFF := signoff/glb_tile_1200.toml
# The three layouts are built side by side, each on NUM_CORES threads; the sign-off runs follow
# one at a time.
signoff:
	$(MAKE) clean
	$(MAKE) GRADE=1200 clean
	$(MAKE) GRADE=wide clean
	$(MAKE) kit_update
	$(MAKE) GRADE=1200 kit_update
	$(MAKE) GRADE=wide kit_update
	@rm -f build/signoff_flow_wide.failed; status=0; \
	$(MAKE) final > build/signoff_flow.log 2>&1 & base=$$!; \
	$(MAKE) GRADE=1200 final > build/signoff_flow_1200.log 2>&1 & grade=$$!; \
	$(MAKE) GRADE=wide final > build/signoff_flow_wide.log 2>&1 & wide=$$!; \
	wait $$base || status=1; wait $$grade || status=2; wait $$wide || touch build/signoff_flow_wide.failed; \
	tail -n 5 build/signoff_flow.log build/signoff_flow_1200.log build/signoff_flow_wide.log; \
	if [ $$status -ne 0 ]; then echo "signoff: a layout failed, see build/signoff_flow*.log"; exit 1; fi
	@status=0; \
	signoff run $(SIGNOFF) --record || status=1; \
	for step in sim_fab_reset_fails floorplan_check route_overflow_fails clock_insertion clock_insertion_fails hold_count hold_count_fails scan_flush scan_flush_fails reset_x reset_x_fails \
		reset_skew reset_skew_fails views views_read views_read_fails layout_image; do \
		echo "signoff: $$step"; $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	echo "signoff: SLVT share of the routed cells"; \
	python3 scripts/cell_mix.py --lib-dir $(KIT_LIB_DIR) --def $(RESULTS)/6_final.def --max-slvt 35 || status=1; \
	echo "signoff: ECO for the kit update"; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run $(SIGNOFF_ECO) --record || status=1; \
	for step in clock_insertion_eco hold_count_eco eco_cells eco_cells_fails eco_trial eco_trial_fails \
		views_eco views_read_eco eco_table; do \
		echo "signoff: $$step"; $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	echo "signoff: the 1.2 GHz grade"; \
	signoff run $(GRADE_SIGNOFF) --record || status=1; \
	for step in grade_files floorplan_check route_overflow_fails clock_insertion hold_count scan_flush reset_x reset_skew views views_read \
		same_slot same_slot_fails grade_cells layout_image "spare_check SPARE_STAGE=6_final" "spare_check_fails SPARE_STAGE=6_final"; do \
		echo "signoff: $$step of the grade"; $(MAKE) --no-print-directory GRADE=1200 $$step || { echo "signoff: $$step of the grade FAILED"; status=1; }; \
	done; \
	echo "signoff: the wide derivative"; \
	if [ -e build/signoff_flow_wide.failed ]; then tail -n 20 build/signoff_flow_wide.log; status=1; fi; \
	signoff run $(WIDE_SIGNOFF) --record || status=1; \
	for step in grade_files floorplan_check route_overflow_fails clock_insertion hold_count scan_flush reset_x reset_skew views views_read \
		same_slot grade_cells layout_image "spare_check SPARE_STAGE=6_final" "spare_check_fails SPARE_STAGE=6_final" \
		floorplan_check_fails_wide hold_correlation; do \
		echo "signoff: $$step of the wide derivative"; $(MAKE) --no-print-directory GRADE=wide $$step || \
			{ echo "signoff: $$step of the wide derivative FAILED"; status=1; }; \
	done; \
	echo "signoff: the metal-only ECO of the grade"; \
	$(MAKE) --no-print-directory GRADE=1200 meco > build/signoff_flow_meco.log 2>&1 || { tail -n 20 build/signoff_flow_meco.log; status=1; }; \
	signoff run $(MECO_SIGNOFF) --record || status=1; \
	for step in views_meco views_read_meco same_slot_meco clock_insertion_meco hold_count_meco scan_flush_meco reset_x_meco \
		reset_skew_meco meco_table; do \
		echo "signoff: $$step"; $(MAKE) --no-print-directory GRADE=1200 $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	exit $$status

# The grade's or the derivative's constraints and design file as scripts/grade_files.py writes them from glb_tile's
grade_files:
ifeq ($(GRADE),wide)
	python3 scripts/grade_files.py --period-ps 943 --wide --sdc constraints/glb_tile_wide.func.sdc \
		--shift-sdc constraints/glb_tile_wide.shift.sdc --design designs/glb_tile_wide.json --check
else
	python3 scripts/grade_files.py --period-ps 833 --sdc constraints/glb_tile_1200.func.sdc --design designs/glb_tile_1200.json --check
endif

# The comparison must fail on the constraints of another period
grade_files_fails:
	@if python3 scripts/grade_files.py --period-ps 834 --sdc constraints/glb_tile_1200.func.sdc --design designs/glb_tile_1200.json \
		--check > build/grade_files_fails.log; then cat build/grade_files_fails.log; echo "grade_files_fails: 834 ps passed"; exit 1; fi
	@grep "^FAIL" build/grade_files_fails.log
	@test "$$(grep -c '^FAIL grade files: ' build/grade_files_fails.log)" -eq 2 || \
		{ echo "grade_files_fails: the check did not name both files"; exit 1; }
	@echo "grade_files_fails: the files of 833 ps failed against 834 ps, as they must"

# The grade's routed cells: no banned cell, and the SLVT share
grade_cells: $(RESULTS)/6_final.gds
	python3 scripts/cell_mix.py --lib-dir $(GRADE_LIB_DIR) --banned $(BANNED_CELLS) --def $(RESULTS)/6_final.def --max-slvt 35

# Spare cells of the grade: islands of every spare function within 20 um of every row point,
# 1% to 2% of the placed cells, on a placed or a routed layout
SPARE_STAGE ?= 3_3_place_gp
SPARE_BAD := $(or $(CHECKS),build/checks)/spare_check_fails
spare_check: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/check_spares.py --def $(RESULTS)/$(SPARE_STAGE).def --lef $(KIT_DIR)/lef --reach $(FLOW_SPARE_REACH)

# The check must fail on a copy of the layout without the island that alone reaches the most points
spare_check_fails: $(RESULTS)/3_3_place_gp.odb
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	python3 scripts/check_spares.py --def $(RESULTS)/$(SPARE_STAGE).def --lef $(KIT_DIR)/lef --reach $(FLOW_SPARE_REACH) > $(SPARE_BAD)/good.log
	@island=$$(sed -n 's/^NOTE island \([0-9]*\) alone reaches.*/\1/p' $(SPARE_BAD)/good.log); \
	[ -n "$$island" ] || { echo "spare_check_fails: no island named"; exit 1; }; \
	echo "spare_check_fails: island $$island removed"; \
	grep -v -E "^ *- spare_$${island}_[a-z0-9_]+ [A-Z]" $(RESULTS)/$(SPARE_STAGE).def > $(SPARE_BAD)/removed.def
	@test "$$(diff $(RESULTS)/$(SPARE_STAGE).def $(SPARE_BAD)/removed.def | grep -c '^<')" -eq 15 || \
		{ echo "spare_check_fails: the island's 15 cells were not all removed"; exit 1; }
	@if python3 scripts/check_spares.py --def $(SPARE_BAD)/removed.def --lef $(KIT_DIR)/lef --reach $(FLOW_SPARE_REACH) \
		> $(SPARE_BAD)/run.log; then cat $(SPARE_BAD)/run.log; echo "spare_check_fails: the check passed a missing island"; exit 1; fi
	@grep "^FAIL" $(SPARE_BAD)/run.log
	@grep -q "^FAIL coverage: [1-9][0-9]* of [0-9]* row points farther than" $(SPARE_BAD)/run.log || \
		{ echo "spare_check_fails: the coverage did not fail"; exit 1; }
	@echo "spare_check_fails: the layout without the island failed the coverage, as it must"

# The wide derivative's sign-off configuration, and its floorplan check on a bad input: a copy of
# its placement with input bank 1 turned upright, so that its pins face away from the channel
WIDE_SIGNOFF := signoff/glb_tile_wide.toml
WIDE_BAD := build/checks_wide/floorplan_check_fails
floorplan_check_fails_wide: $(RESULTS)/3_3_place_gp.odb
	@test "$(GRADE)" = wide || { echo "floorplan_check_fails_wide: run it with GRADE=wide"; exit 1; }
	@rm -rf $(WIDE_BAD) && mkdir -p $(WIDE_BAD)
	sed -E 's/^( *- u_input\.gen_wide_port\.gen_bank\\\[1\\\]\.u_bank\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \) )S /\1N /' \
		$(RESULTS)/3_3_place_gp.def > $(WIDE_BAD)/turned.def
	@test "$$(diff $(RESULTS)/3_3_place_gp.def $(WIDE_BAD)/turned.def | grep -c '^>')" -eq 1 || \
		{ echo "floorplan_check_fails_wide: input bank 1 was not turned"; exit 1; }
	python3 scripts/check_floorplan.py --def $(WIDE_BAD)/turned.def --lef $(KIT_DIR)/lef $(addprefix --config ,$(FLOW_CONFIG)) \
		--expect-failure "macro orientation" | tee $(WIDE_BAD)/run.log
	@grep -q "FAIL macro orientation: .*input bank 1 is N, not S" $(WIDE_BAD)/run.log || \
		{ echo "floorplan_check_fails_wide: the check did not name input bank 1"; exit 1; }

# The grade's steps in continuous integration, each the same step of the build with GRADE=1200
GRADE_CI_STEPS := global_place equivalence early floorplan_check cell_mix spare_check spare_check_fails
.PHONY: $(addprefix grade_,$(GRADE_CI_STEPS))
$(addprefix grade_,$(GRADE_CI_STEPS)):
	$(MAKE) --no-print-directory GRADE=1200 $(patsubst grade_%,%,$@)

# The wide derivative's steps in continuous integration, each the same step with GRADE=wide
WIDE_CI_STEPS := grade_files global_place equivalence early floorplan_check floorplan_check_fails_wide cell_mix spare_check \
	spare_check_fails
.PHONY: floorplan_check_fails_wide $(addprefix wide_,$(WIDE_CI_STEPS))
$(addprefix wide_,$(WIDE_CI_STEPS)):
	$(MAKE) --no-print-directory GRADE=wide $(patsubst wide_%,%,$@)

# Revision 2 of the grade, glb_tile_1200-meco: the patched RTL, and a metal-only ECO of the
# grade's routed layout onto its spare cells, with the masks of M6 to M9 and V5 to V8 held
include eco/eco.mk
MECO_RTL := $(addprefix $(MECO_SRC)/,$(RTL_FILES))
MECO_SYNTH_DIR := $(BUILD)/meco/synth
MECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/meco
MECO_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/meco
MECO_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/meco
MECO_ORFS = $(ORFS) FLOW_VARIANT=meco MECO_PATCH=eco/rev2_gates.tcl MECO_HELD_LAYERS="M6 M7 M8 M9 V5 V6 V7 V8" \
	MECO_TOP_LAYER=M5 MECO_ROUTED_LAYERS="M1 M2 M3 M4 M5 V0 V1 V2 V3 V4"

# Synthesis of the patched RTL, the reference that the ECO's layout is proved against
$(eval $(call stamp,meco_synth,$(MECO_APPLIED) tools/synth.tcl tools/tools.mk flow/kit.mk $(FUNC_SDC) $(GRADE_INPUTS),N_COL=$(N_COL) GRADE=$(GRADE)))
meco_synth: $(MECO_SYNTH_DIR)/$(DESIGN).v
$(MECO_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/meco_synth
	rm -rf $(MECO_SYNTH_DIR) && mkdir -p $(MECO_SYNTH_DIR)
	$(call synthesis,$(MECO_SYNTH_DIR),$(MECO_RTL))

# The ECO: spares chosen and connected, the changed nets routed below the held layers in a
# session of their own, their wiring put back into the patched database, then the final
# report and GDS
$(eval $(call stamp,meco,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc eco/rev2_gates.tcl flow/meco.tcl flow/meco_route.tcl \
	flow/meco_load.tcl $(FLOW_CONFIG),GRADE=$(GRADE)))
meco: $(MECO_RESULTS)/6_final.gds
$(MECO_RESULTS)/6_final.gds: $(STAMPS)/meco $(MECO_SYNTH_DIR)/$(DESIGN).v
	@test "$(GRADE)" = 1200 || { echo "meco: the metal-only ECO is of the 1.2 GHz grade, run it with GRADE=1200"; exit 1; }
	rm -rf $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS) && mkdir -p $(MECO_RESULTS) $(MECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(MECO_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(MECO_RESULTS)/6_0_base.sdc
	cp $(RESULTS)/6_final.sdc $(MECO_RESULTS)/6_1_fill.sdc
	$(MECO_ORFS) run RUN_SCRIPT=flow/meco.tcl RUN_LOG_NAME_STEM=6_0_meco
	$(MECO_ORFS) run RUN_SCRIPT=flow/meco_route.tcl RUN_LOG_NAME_STEM=6_0_meco_route
	$(MECO_ORFS) run RUN_SCRIPT=flow/meco_load.tcl RUN_LOG_NAME_STEM=6_0_meco_load
	$(MECO_ORFS) do-6_report do-gds

# The metal-only ECO's own checks: its views read back at 833 ps, the same slot as glb_tile,
# its clock tree and its hold buffers
MECO_SIGNOFF := signoff/glb_tile_1200_meco.toml
MECO_VIEWS := build/views_1200_meco
views_meco: $(MECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=$(MECO_VIEWS) VIEW_RESULTS=$(MECO_RESULTS)

views_read_meco:
	$(MAKE) --no-print-directory views_read VIEWS=$(MECO_VIEWS)

same_slot_meco:
	$(call same_slot_run,$(MECO_VIEWS))

clock_insertion_meco: $(MECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory clock_insertion CLOCK_RESULTS=$(MECO_RESULTS) CLOCK_REPORTS=$(MECO_REPORTS)

hold_count_meco: $(MECO_RESULTS)/6_final.gds
	python3 scripts/hold_count.py --def $(MECO_RESULTS)/6_final.def --max $(HOLD_BUFFER_BOUND)

# The metal-only ECO's table of spares, rerouted nets, masks and timing, from the two sign-off runs
MECO_TABLE := runs/meco_table.rst
meco_table: $(MECO_RESULTS)/6_final.gds
	python3 scripts/meco_table.py --eco-report $(MECO_REPORTS)/meco.txt --nets $(MECO_RESULTS)/meco_nets.txt \
		--before build/signoff/glb_tile_1200/report.json --after build/signoff/glb_tile_1200-meco/report.json \
		--before-def $(RESULTS)/6_final.def --after-def $(MECO_RESULTS)/6_final.def -o $(MECO_TABLE)

# Scan shift through the ECO's netlist, and the reset check on the patched RTL, its netlist
# and the ECO's layout
MECO_CHECKS := build/checks_1200_meco
$(MECO_CHECKS)/scan/6_final.v: $(MECO_RESULTS)/6_final.gds tests/scan/write_scan_netlist.tcl
	@mkdir -p $(@D)
	$(call run_script,tests/scan/write_scan_netlist.tcl,checks_meco_netlist,CHECKS_ODB=$(abspath $(MECO_RESULTS)/6_final.odb) CHECKS_NETLIST=$(abspath $@))

scan_flush_meco: $(MECO_CHECKS)/scan/6_final.v $(SCAN_REPORT) $(CHECKS_CELLS)
	@$(call scan_flush_run,$(MECO_CHECKS)/scan/6_final.v,$(MECO_CHECKS)/scan/6_final)

reset_x_meco: $(MECO_SYNTH_DIR)/$(DESIGN).v $(MECO_CHECKS)/scan/6_final.v $(CHECKS_CELLS)
	@mkdir -p $(MECO_CHECKS)/reset_x
	@failed=0; \
	echo "reset x: patched RTL"; ( $(call reset_x_run,$(MECO_RTL),$(CHECKS_MACROS) tb/cells/*.sv,$(MECO_CHECKS)/reset_x/rtl) ) || failed=1; \
	echo "reset x: patched netlist"; ( $(call reset_x_run,$(MECO_SYNTH_DIR)/$(DESIGN).v,-nospecify $(CHECKS_CELLS) $(CHECKS_MACROS),$(MECO_CHECKS)/reset_x/synth) ) || failed=1; \
	echo "reset x: the ECO's layout"; ( $(call reset_x_run,$(MECO_CHECKS)/scan/6_final.v,-nospecify $(CHECKS_CELLS) $(CHECKS_MACROS),$(MECO_CHECKS)/reset_x/6_final) ) || failed=1; \
	test $$failed -eq 0

reset_skew_meco: $(MECO_SYNTH_DIR)/$(DESIGN).v $(MECO_CHECKS)/scan/6_final.v $(CHECKS_CELLS)
	@mkdir -p $(MECO_CHECKS)/reset_skew
	@failed=0; \
	echo "reset skew: patched netlist"; ( $(call reset_skew_run,$(MECO_SYNTH_DIR)/$(DESIGN).v,$(MECO_CHECKS)/reset_skew/synth) ) || failed=1; \
	echo "reset skew: the ECO's layout"; ( $(call reset_skew_run,$(MECO_CHECKS)/scan/6_final.v,$(MECO_CHECKS)/reset_skew/6_final) ) || failed=1; \
	test $$failed -eq 0

# Testbench, coverage and mutants through sign-off
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants

# Unit test of the global buffet's shrink rules
BUFFET_RULES_RTL := $(filter rtl/glb_pkg.sv rtl/glb_banks_pkg.sv rtl/sram_%.sv rtl/glb_scoreboard.sv rtl/glb_buffet.sv,$(RTL_FILES))
BUFFET_RULES_BENCH := tests/buffet/buffet_harness.sv tests/buffet/buffet_rules_tb.sv
BUFFET_RULES_BAD := build/buffet_rules_fails

# Build the unit test of RTL files $(1) in folder $(2)
define buffet_rules_build
mkdir -p $(2); \
verilator --binary --timing --assert -Wno-fatal --threads 1 -j 4 --top-module buffet_rules_tb --Mdir $(2) \
	-o buffet_rules_tb $(wildcard tb/macros/*.sv) $(1) $(BUFFET_RULES_BENCH) > $(2)/build.log 2>&1 \
	|| { grep -A4 '%Error' $(2)/build.log; exit 1; }
endef

# Run the unit test of folder $(1) past any failed assertion, so that every case reports
buffet_rules_run = $(1)/buffet_rules_tb +verilator+error+limit+1000

buffet_rules:
	@echo "buffet_rules: building in build/buffet_rules"
	@$(call buffet_rules_build,$(BUFFET_RULES_RTL),build/buffet_rules)
	@status=0; $(call buffet_rules_run,build/buffet_rules) 2>&1 | tee build/buffet_rules/run.log || status=1; \
	errors=$$(grep -c -E '%Error|%Fatal' build/buffet_rules/run.log || true); \
	last=$$(grep -v '^- ' build/buffet_rules/run.log | tail -n 1); \
	echo "buffet_rules: exit status $$status, $$errors error lines, last line $$last"; \
	[ $$status -eq 0 ] && [ $$errors -eq 0 ] && [ "$$last" = "UNIT PASS" ]

# The unit test must fail case 1 on a copy of the scoreboard whose shrink ignores the occupancy
buffet_rules_fails:
	@mkdir -p $(BUFFET_RULES_BAD)
	sed 's/ & shrink_fits & / \& /' rtl/glb_scoreboard.sv > $(BUFFET_RULES_BAD)/glb_scoreboard.sv
	@test "$$(diff rtl/glb_scoreboard.sv $(BUFFET_RULES_BAD)/glb_scoreboard.sv | grep -c '^>')" -eq 1 || \
		{ echo "buffet_rules_fails: the shrink's occupancy term was not found"; exit 1; }
	@echo "buffet_rules_fails: building in $(BUFFET_RULES_BAD)"
	@$(call buffet_rules_build,$(patsubst rtl/glb_scoreboard.sv,$(BUFFET_RULES_BAD)/glb_scoreboard.sv,$(BUFFET_RULES_RTL)),$(BUFFET_RULES_BAD))
	@if $(call buffet_rules_run,$(BUFFET_RULES_BAD)) > $(BUFFET_RULES_BAD)/run.log 2>&1 && \
		[ "$$(grep -v '^- ' $(BUFFET_RULES_BAD)/run.log | tail -n 1)" = "UNIT PASS" ]; then \
		echo "buffet_rules_fails: the test passed without the occupancy term"; exit 1; fi
	@grep '^buffet rules: case 1: FAIL shrink of 3 ' $(BUFFET_RULES_BAD)/run.log || \
		{ echo "buffet_rules_fails: case 1 did not fail the early shrink"; exit 1; }
	@grep -E '^(buffet rules: [0-9]+ failures|UNIT FAIL)' $(BUFFET_RULES_BAD)/run.log || true
	@echo "buffet_rules_fails: case 1 failed without the occupancy term, as it must"

# Scoreboard models, outside CI
model:
	model/run.sh

# Continuous integration: three chains side by side, each in its own log under build/ci:
# glb_tile's bench, unit tests and build up to global placement with its checks, and the
# grade's and the derivative's builds with theirs. The bench and glb_tile's early checks share
# sign-off's folder, so they run in one chain. The updated kit is made first, because the grade
# and the derivative both read it. Each step runs and counts, and the steps on a placed design count
# as failed without running when their build's global placement fails (scripts/ci_chain.sh).
CI_BASE_STEPS := bench sim_fab_reset_fails floorplan_check_fails buffet_rules buffet_rules_fails global_place equivalence early \
	floorplan_check cell_mix reset_skew reset_skew_fails
CI_GRADE_STEPS := grade_files grade_files_fails $(addprefix grade_,$(GRADE_CI_STEPS))
CI_WIDE_STEPS := $(addprefix wide_,$(WIDE_CI_STEPS))
CI_STEPS := $(CI_BASE_STEPS) $(CI_GRADE_STEPS) $(CI_WIDE_STEPS)
CI_PLACED := equivalence early floorplan_check cell_mix reset_skew
CI_GRADE_PLACED := $(addprefix grade_,$(filter-out global_place,$(GRADE_CI_STEPS)))
CI_WIDE_PLACED := $(addprefix wide_,$(filter-out grade_files global_place,$(WIDE_CI_STEPS)))
CI_LOGS := build/ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: the updated kit"; \
	{ $(MAKE) --no-print-directory GRADE=1200 kit_update && $(MAKE) --no-print-directory GRADE=wide kit_update; } \
		> $(CI_LOGS)/kit_update.log 2>&1 || { tail -n 20 $(CI_LOGS)/kit_update.log; echo "ci: the updated kit FAILED"; }
	@status=0; export MAKE="$(MAKE)"; \
	scripts/ci_chain.sh glb_tile global_place "$(CI_PLACED)" $(CI_BASE_STEPS) > $(CI_LOGS)/base.log 2>&1 & base=$$!; \
	scripts/ci_chain.sh grade grade_global_place "$(CI_GRADE_PLACED)" $(CI_GRADE_STEPS) > $(CI_LOGS)/grade.log 2>&1 & grade=$$!; \
	scripts/ci_chain.sh wide wide_global_place "$(CI_WIDE_PLACED)" $(CI_WIDE_STEPS) > $(CI_LOGS)/wide.log 2>&1 & wide=$$!; \
	wait $$base || status=1; wait $$grade || status=1; wait $$wide || status=1; \
	cat $(CI_LOGS)/base.log $(CI_LOGS)/grade.log $(CI_LOGS)/wide.log; \
	grep -h "^ci: [a-z_]* chain: " $(CI_LOGS)/base.log $(CI_LOGS)/grade.log $(CI_LOGS)/wide.log \
		> $(CI_LOGS)/chains.txt || true; \
	chains=$$(wc -l < $(CI_LOGS)/chains.txt); \
	passed=$$(awk '{ sum += $$4 } END { print sum + 0 }' $(CI_LOGS)/chains.txt); \
	failed=$$(awk '{ sum += $$6 } END { print sum + 0 }' $(CI_LOGS)/chains.txt); \
	echo "ci: $$passed passed, $$failed failed, in $$chains of 3 chains"; \
	[ $$chains -eq 3 ] && [ $$passed -eq $(words $(CI_STEPS)) ] && [ $$failed -eq 0 ] && [ $$status -eq 0 ]

clean:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps $(BUILD)/equivalence $(KIT_UPDATE)

# Own checks on the netlists: scan flush and the four-state reset check
include tools/checks.mk

# Analysis of routed layouts: hold correlation with sign-off, and the test mode's select nets
include scripts/analysis.mk
