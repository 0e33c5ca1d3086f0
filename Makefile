# glb_tile build

include tools/tools.mk
include tools/sim.mk
include flow/kit.mk

DESIGN := glb_tile
BUILD := build/flow
NUM_CORES := 8
N_COL ?=
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/glb_tile.func.sdc
SHIFT_SDC := constraints/glb_tile.shift.sdc
SIGNOFF := signoff/glb_tile.toml

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/base
STAMPS := $(BUILD)/stamps

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE all synth floorplan global_place place cts route final equivalence early \
	floorplan_check floorplan_check_fails cell_mix paths images bench model ci clean

.DEFAULT_GOAL := all
all: place

# Stage runner: the layout flow on this design's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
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
$(eval $(call stamp,synth,design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk $(FUNC_SDC),N_COL=$(N_COL)))
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesis,$(SYNTH_DIR))
	python3 scripts/cell_mix.py --lib-dir $(KIT_LIB_DIR) $@ | tee $(SYNTH_DIR)/cell_mix.txt

# Floorplan: outline, constraint check, scan swap, macros, taps, power grid
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk flow/kit.mk flow/outline.tcl \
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
GLOBAL_PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/config.mk flow/link_flops.tcl flow/link_regions.tcl \
	flow/scan_stitch.tcl flow/pins.tcl flow/global_place_post.tcl flow/check_setup.tcl flow/check_supply.tcl
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS)))
global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call run_script,flow/write_def.tcl,3_3_def,FLOW_STAGE=3_3_place_gp)

# Detailed placement: design repair and legal placement
$(eval $(call stamp,place,$(RESULTS)/3_3_place_gp.odb flow/config.mk))
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call run_script,flow/write_def.tcl,3_6_def,FLOW_STAGE=3_place)

# Clock tree
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/config.mk flow/clock_tree.tcl flow/cts_repair.tcl $(FUNC_SDC)))
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts
	$(call run_script,flow/write_def.tcl,4_2_def,FLOW_STAGE=4_cts)

# Global and detailed routing, fill cells
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb flow/config.mk))
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-route
	@violations=$$(grep -c "violation type" $(REPORTS)/5_route_drc.rpt || true); \
		echo "Route: $$violations router violations"; test "$$violations" -eq 0
	$(call run_script,flow/write_def.tcl,5_4_def,FLOW_STAGE=5_route)

# Metal fill, final report and GDS
$(eval $(call stamp,final,$(RESULTS)/5_route.odb flow/config.mk flow/power_layers.tcl))
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish do-gds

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
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_3_place_gp.def --lef $(KIT_DIR)/lef --config flow/config.mk

# The floorplan check must fail on a known bad layout
floorplan_check_fails:
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --lef $(KIT_DIR)/lef --config flow/config.mk \
		--expect-failure "outline,macro orientation,pin sides,clock pin,routing layers,scan chains"

# SLVT share of the placed cells
cell_mix: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/cell_mix.py --lib-dir $(KIT_LIB_DIR) --def $(RESULTS)/3_3_place_gp.def --max-slvt 35

# Worst paths of a saved stage
PATHS_STAGE ?= 3_place
paths: $(RESULTS)/$(PATHS_STAGE).odb
	$(call run_script,flow/report_paths.tcl,$(PATHS_STAGE)_paths,FLOW_STAGE=$(PATHS_STAGE))

# Pictures of the saved stages, drawn by OpenROAD from DEF
IMAGE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
images: $(RESULTS)/3_3_place_gp.odb
	@for stage in 2_floorplan 3_3_place_gp 3_place; do \
		[ -f $(RESULTS)/$$stage.def ] || continue; \
		echo "images: $$stage"; \
		FLOW_IMAGE_LEFS="$(IMAGE_LEFS)" FLOW_IMAGE_DEF=$(RESULTS)/$$stage.def FLOW_IMAGE_PNG=$(REPORTS)/$$stage.png \
			QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(REPORTS)/$$stage.image.log 2>&1; \
	done

# Testbench, coverage and mutants through sign-off
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants

# Scoreboard models, outside CI
model:
	model/run.sh

# Continuous integration: each step runs and counts, and the steps on the placed
# design count as failed without running when global placement fails
CI_STEPS := bench floorplan_check_fails global_place equivalence early floorplan_check cell_mix
CI_PLACED := equivalence early floorplan_check cell_mix
ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
		if [ $$placed -eq 0 ] && [[ " $(CI_PLACED) " == *" $$step "* ]]; then \
			failed=$$((failed + 1)); echo "ci: $$step not run, no placed design"; continue; \
		fi; \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else failed=$$((failed + 1)); echo "ci: $$step FAILED"; [ $$step != global_place ] || placed=0; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps $(BUILD)/equivalence
