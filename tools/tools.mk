# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Place and route: the flow scripts run on the layout tool
export OPENROAD_EXE := $(shell command -v $(LAYOUT))

# Hold repair: pad only the ends that miss the margin
# Without this option the layout tool also pads ends that already meet it, which sign-off
# does not need.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Overflow after global routing, read from the router's messages; detailed routing starts only without
ROUTE_OVERFLOW_SCRIPT := tools/route_overflow.py
ROUTE_OVERFLOW := python3 $(ROUTE_OVERFLOW_SCRIPT)

# ECO repair on extracted wires, where the repair on global route estimates leaves a miss
export ECO_ROUTED_REPAIR_TCL := tools/eco_routed_repair.tcl

# Hold repair after detailed routing, on extracted wires, with the tool's routed repair
export POST_DETAIL_ROUTE_TCL := tools/route_hold.tcl

# Synthesis of RTL files $(2), or the design's, into folder $(1), with the run record beside the netlist
define synthesis
	@echo "Synthesis of $(DESIGN) into $(1)"
	@SYNTH_OUT=$(1) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(or $(2),$(RTL_FILES))" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	N_COL=$(N_COL) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log
endef

# Equivalence of netlist $(2) with the RTL, in folder $(1), scan outputs left out of both
# The libraries go to the job by their real paths, since it runs in its own folder and
# refuses a path through a link.
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
define equivalence
	@echo "Equivalence of $(2) with the RTL, in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/$(DESIGN).v
	@cp -r $(3) $(1)/in/stages
	@$(SYNTHESIS) ref --top $(DESIGN) $(if $(N_COL),-G N_COL=$(N_COL)) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(realpath $(SLOW_CELL_LIBS) $(MACRO_LIBS))))|' \
		-e 's|@THREADS@|$(NUM_CORES)|' tools/equivalence.yaml > $(1)/job.yaml
	@status=0; cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1 || status=$$?; \
		tail -5 check.log; if [ $$status -ne 0 ]; then echo "Equivalence: exit $$status, not proved"; exit 1; fi
	@echo "Equivalence: $(2) proved equal to the RTL"
endef

empty :=
space := $(empty) $(empty)
comma := ,
