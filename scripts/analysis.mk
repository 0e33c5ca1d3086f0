# Analysis of a routed layout

# Each target reads a routed layout and writes under ANALYSIS alone. Set CORRELATION_RESULTS,
# HOLD_RESULTS, STATIC_RESULTS and STATIC_LOGS to analyse a copy of the flow's results and logs.
.PHONY: hold_correlation hold_breakdown static_nets release_1_5_table
ANALYSIS ?= build/analysis/$(basename $(notdir $(SIGNOFF)))

# Hold slack at FF on the flow's parasitics against sign-off's, at the worst ends of both modes
CORRELATION_RESULTS ?= $(RESULTS)
CORRELATION_SIGNOFF_SPEF ?= build/signoff/$(basename $(notdir $(SIGNOFF)))/parasitics/FF.spef
CORRELATION_ENDS ?= 50
hold_correlation:
	@mkdir -p $(ANALYSIS)/hold_correlation
	CORRELATION_LEFS="$(IMAGE_LEFS)" CORRELATION_LIBS="$(call corner_libs,FF)" \
		CORRELATION_DEF=$(CORRELATION_RESULTS)/6_final.def CORRELATION_FLOW_SPEF=$(CORRELATION_RESULTS)/6_final.spef \
		CORRELATION_SIGNOFF_SPEF=$(CORRELATION_SIGNOFF_SPEF) CORRELATION_FUNC_SDC=$(FUNC_SDC) CORRELATION_SHIFT_SDC=$(SHIFT_SDC) \
		CORRELATION_ENDS=$(CORRELATION_ENDS) CORRELATION_DIR=$(ANALYSIS)/hold_correlation \
		tclsh scripts/hold_correlation.tcl | tee $(ANALYSIS)/hold_correlation/hold_correlation.log

# Hold buffers of the routed layout by endpoint class, mode and corner, and the stage that added them
# Each mode and corner is timed in a session of its own. HOLD_SCAN_EN_FREE=1 reads the functional
# mode with scan_en free, as the flow's repairs read it, in place of sign-off's scan_en at 0.
HOLD_RESULTS ?= $(RESULTS)
HOLD_MARGIN_PS ?= 10
HOLD_SCAN_EN_FREE ?=
hold_breakdown:
	@mkdir -p $(ANALYSIS)/hold_breakdown
	ln -sf $(abspath $(HOLD_RESULTS))/5_1_grt.odb $(ANALYSIS)/hold_breakdown/5_1_grt.odb
	RESULTS_DIR=$(ANALYSIS)/hold_breakdown FLOW_STAGE=5_1_grt $(OPENROAD_EXE) -exit -no_init -threads 1 flow/write_def.tcl \
		> $(ANALYSIS)/hold_breakdown/5_1_def.log 2>&1 || { tail -20 $(ANALYSIS)/hold_breakdown/5_1_def.log; exit 1; }
	HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_SCAN_EN_FREE=$(HOLD_SCAN_EN_FREE) HOLD_LEFS="$(IMAGE_LEFS)" \
		HOLD_SLOW_LIBS="$(call corner_libs,SS)" HOLD_FAST_LIBS="$(call corner_libs,FF)" \
		HOLD_DEF=$(HOLD_RESULTS)/6_final.def HOLD_SPEF=$(HOLD_RESULTS)/6_final.spef \
		HOLD_FUNC_SDC=$(FUNC_SDC) HOLD_SHIFT_SDC=$(SHIFT_SDC) HOLD_DIR=$(ANALYSIS)/hold_breakdown \
		HOLD_STAGES="cts $(HOLD_RESULTS)/4_cts.def grt $(ANALYSIS)/hold_breakdown/5_1_grt.def route $(HOLD_RESULTS)/5_route.def" \
		openroad -exit -no_init -threads 1 scripts/hold_breakdown.tcl 2>&1 | tee $(ANALYSIS)/hold_breakdown/hold_breakdown.log

# Long wire buffers of the tree's repair, and the buffer trees of scan_mode and scan_en
STATIC_RESULTS ?= $(RESULTS)
STATIC_LOGS ?= $(LOGS)
STATIC_LAYER_RC ?= $(if $(GRADE),$(KIT_UPDATE)/setRC.tcl,$(KIT_DIR)/setRC.tcl)
static_nets:
	@mkdir -p $(ANALYSIS)/static_nets
	STATIC_LEFS="$(IMAGE_LEFS)" STATIC_SLOW_LIBS="$(call corner_libs,SS)" STATIC_TYPICAL_LIBS="$(call corner_libs,TT)" \
		STATIC_DEF=$(STATIC_RESULTS)/6_final.def STATIC_SPEF=$(STATIC_RESULTS)/6_final.spef \
		STATIC_FUNC_SDC=$(FUNC_SDC) STATIC_SHIFT_SDC=$(SHIFT_SDC) STATIC_LAYER_RC=$(STATIC_LAYER_RC) \
		STATIC_CTS_DEF=$(STATIC_RESULTS)/4_cts.def STATIC_CTS_LOG=$(STATIC_LOGS)/4_1_cts.log \
		openroad -exit -no_init -threads 4 scripts/static_nets.tcl 2>&1 | tee $(ANALYSIS)/static_nets/static_nets.log

# Release 1.5's before and after table: glb_tile-eco against glb_tile_wide, on the routed
# layouts and the whole sign-off runs of make signoff, written by scripts/release_table.py
# Run it with GRADE=wide after make signoff.
RELEASE_TABLE_DIR := build/analysis/release_1_5
RELEASE_TABLE_SOURCE ?= glb_tile-eco and glb_tile_wide from make signoff
release_1_5_table:
	@test "$(GRADE)" = wide || { echo "release_1_5_table: run it with GRADE=wide"; exit 1; }
	rm -rf $(RELEASE_TABLE_DIR) && mkdir -p $(RELEASE_TABLE_DIR)/eco $(RELEASE_TABLE_DIR)/wide
	cp build/signoff/glb_tile-eco/report.json $(RELEASE_TABLE_DIR)/eco/report.json
	cp build/signoff/glb_tile_wide/report.json $(RELEASE_TABLE_DIR)/wide/report.json
	python3 scripts/cell_mix.py --lib-dir $(KIT_UPDATE)/lib --def build/flow/results/asap7/$(DESIGN)/eco/6_final.def \
		> $(RELEASE_TABLE_DIR)/eco/cell_mix.txt
	python3 scripts/cell_mix.py --lib-dir $(KIT_UPDATE)/lib --def $(RESULTS)/6_final.def > $(RELEASE_TABLE_DIR)/wide/cell_mix.txt
	python3 scripts/hold_count.py --def build/flow/results/asap7/$(DESIGN)/eco/6_final.def --max $(HOLD_BUFFER_BOUND) \
		> $(RELEASE_TABLE_DIR)/eco/hold_count.txt
	python3 scripts/hold_count.py --def $(RESULTS)/6_final.def --max $(HOLD_BUFFER_BOUND) > $(RELEASE_TABLE_DIR)/wide/hold_count.txt
	$(MAKE) --no-print-directory GRADE= layout_groups GROUPS_DEF=build/flow/results/asap7/$(DESIGN)/eco/6_final.def \
		GROUPS_SPEF=build/flow/results/asap7/$(DESIGN)/eco/6_final.spef GROUPS_LIB_DIR=$(KIT_UPDATE)/lib \
		GROUPS_LOG=$(RELEASE_TABLE_DIR)/eco/path_groups.log
	$(MAKE) --no-print-directory GRADE=wide layout_groups GROUPS_LOG=$(RELEASE_TABLE_DIR)/wide/path_groups.log
	cp build/flow/reports/asap7/$(DESIGN)/eco/clock_insertion_SS.log $(RELEASE_TABLE_DIR)/eco/clock_SS.log
	cp $(REPORTS)/clock_insertion_SS.log $(RELEASE_TABLE_DIR)/wide/clock_SS.log
	python3 scripts/release_table.py -o runs/release_1_5_table.rst --source "$(RELEASE_TABLE_SOURCE)" \
		"glb_tile-eco=$(RELEASE_TABLE_DIR)/eco" "glb_tile_wide=$(RELEASE_TABLE_DIR)/wide"

# Hashes of the five routed layouts' DEF and GDS (dates zeroed), written after make signoff,
# and compared with runs/layout_hashes.txt to show a rebuild byte for byte the same
LAYOUT_HASHES := runs/layout_hashes.txt
LAYOUT_HASHES_SOURCE ?= make signoff
LAYOUT_HASH_FILES := \
	glb_tile=build/flow/results/asap7/$(DESIGN)/base/6_final.def,build/flow/results/asap7/$(DESIGN)/base/6_final.gds \
	glb_tile-eco=build/flow/results/asap7/$(DESIGN)/eco/6_final.def,build/flow/results/asap7/$(DESIGN)/eco/6_final.gds \
	glb_tile_1200=build/flow_1200/results/asap7/$(DESIGN)/base/6_final.def,build/flow_1200/results/asap7/$(DESIGN)/base/6_final.gds \
	glb_tile_1200-meco=build/flow_1200/results/asap7/$(DESIGN)/meco/6_final.def,build/flow_1200/results/asap7/$(DESIGN)/meco/6_final.gds \
	glb_tile_wide=build/flow_wide/results/asap7/$(DESIGN)/base/6_final.def,build/flow_wide/results/asap7/$(DESIGN)/base/6_final.gds
.PHONY: layout_hashes layout_hashes_check layout_hashes_fails
layout_hashes:
	python3 scripts/layout_hashes.py -o $(LAYOUT_HASHES) --source "$(LAYOUT_HASHES_SOURCE)" $(LAYOUT_HASH_FILES)
layout_hashes_check:
	python3 scripts/layout_hashes.py --check $(LAYOUT_HASHES) $(LAYOUT_HASH_FILES)

# The comparison must fail on a copy of the derivative's DEF with one placed cell made fixed
LAYOUT_HASHES_BAD := build/analysis/layout_hashes_fails
layout_hashes_fails:
	@rm -rf $(LAYOUT_HASHES_BAD) && mkdir -p $(LAYOUT_HASHES_BAD)
	sed '0,/ + PLACED /s/ + PLACED / + FIXED /' build/flow_wide/results/asap7/$(DESIGN)/base/6_final.def > $(LAYOUT_HASHES_BAD)/6_final.def
	@if python3 scripts/layout_hashes.py --check $(LAYOUT_HASHES) \
		glb_tile_wide=$(LAYOUT_HASHES_BAD)/6_final.def,build/flow_wide/results/asap7/$(DESIGN)/base/6_final.gds \
		> $(LAYOUT_HASHES_BAD)/run.log 2>&1; then cat $(LAYOUT_HASHES_BAD)/run.log; \
		echo "layout_hashes_fails: the comparison passed a changed DEF"; exit 1; fi
	@grep "^DIFFERS glb_tile_wide def" $(LAYOUT_HASHES_BAD)/run.log && grep "^SAME glb_tile_wide gds" $(LAYOUT_HASHES_BAD)/run.log
	@echo "layout_hashes_fails: the changed DEF failed the comparison, as it must"
