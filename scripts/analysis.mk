# Analysis of a routed layout

# Each target reads a routed layout and writes under ANALYSIS alone. Set CORRELATION_RESULTS,
# HOLD_RESULTS, STATIC_RESULTS and STATIC_LOGS to analyse a copy of the flow's results and logs.
.PHONY: hold_correlation hold_breakdown static_nets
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
