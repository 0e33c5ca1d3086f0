# Scan shift and reset checks

CHECKS ?= build/checks
CHECKS_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECKS_MACROS := $(wildcard tb/macros/*.sv)
CHECKS_SIM = $(SIMULATOR) sim --seed 1 --threads 4

# The routed netlist once the final stage exists, else the globally placed one
SCAN_STAGE ?= $(if $(wildcard $(RESULTS)/6_final.odb),6_final,3_3_place_gp)
SCAN_NETLIST := $(CHECKS)/scan/$(SCAN_STAGE).v
SCAN_REPORT := $(REPORTS)/scan_chains.txt

.PHONY: scan_flush scan_flush_fails reset_x reset_x_fails reset_skew reset_skew_fails

# Kit cell models in every flavour
$(CHECKS_CELLS): tests/cells/cell_models.py
	@mkdir -p $(@D)
	python3 tests/cells/cell_models.py --kit $(KIT_DIR)/verilog/stdcell -o $@

# Netlist of a saved stage with its scan ports
$(CHECKS)/scan/%.v: $(RESULTS)/%.odb tests/scan/write_scan_netlist.tcl
	@mkdir -p $(@D)
	$(call run_script,tests/scan/write_scan_netlist.tcl,checks_$*_netlist,CHECKS_ODB=$(abspath $<) CHECKS_NETLIST=$(abspath $@))

# Trace the chains of netlist $(1), then shift through them; files go to $(2).*
define scan_flush_run
rm -f $(2)_chains.sv $(2).log; status=0; \
python3 tests/scan/scan_chains.py --netlist $(1) --report $(SCAN_REPORT) --package $(2)_chains.sv || status=1; \
printf '%s\n' -nospecify $(CHECKS_CELLS) $(CHECKS_MACROS) $(1) $(2)_chains.sv tests/scan/scan_flush_tb.sv > $(2).f; \
if [ -s $(2)_chains.sv ]; then \
	start=$$(date +%s); $(CHECKS_SIM) -f $(2).f --top scan_flush_tb > $(2).log 2>&1 || status=1; \
	grep 'scan flush:' $(2).log || true; echo "scan flush: simulation took $$(( $$(date +%s) - start )) s"; \
	grep -q '^scan flush: PASS' $(2).log || status=1; \
else status=1; fi; \
test $$status -eq 0
endef

scan_flush: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_CELLS)
	@$(call scan_flush_run,$(SCAN_NETLIST),$(CHECKS)/scan/$(SCAN_STAGE))

# The scan check must fail on a chain with two scan inputs swapped, in the simulation itself
scan_flush_fails: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_CELLS)
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chain 3 -o $(CHECKS)/scan/broken.v
	@if ( $(call scan_flush_run,$(CHECKS)/scan/broken.v,$(CHECKS)/scan/broken) ); then \
		echo "scan_flush_fails: the broken netlist passed"; exit 1; fi
	@grep -q '^scan flush: chain 3: .* FAIL' $(CHECKS)/scan/broken.log || \
		{ echo "scan_flush_fails: the simulation did not fail chain 3"; exit 1; }
	@echo "scan_flush_fails: the broken chain 3 failed, as it must"

# Run the reset check on design $(1) with models $(2); files go to $(3).*
define reset_x_run
printf '%s\n' $(2) $(1) tests/reset_x/reset_x_tb.sv > $(3).f; \
start=$$(date +%s); status=0; $(CHECKS_SIM) -f $(3).f --top reset_x_tb > $(3).log 2>&1 || status=1; \
grep 'reset x:' $(3).log || true; echo "reset x: $(notdir $(3)) took $$(( $$(date +%s) - start )) s"; \
grep -q '^reset x: PASS' $(3).log || status=1; \
test $$status -eq 0
endef

reset_x: $(SYNTH_NETLIST) $(SCAN_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS)/reset_x
	@failed=0; \
	echo "reset x: RTL"; ( $(call reset_x_run,$(RTL_FILES),$(CHECKS_MACROS) tb/cells/*.sv,$(CHECKS)/reset_x/rtl) ) || failed=1; \
	echo "reset x: synthesized netlist"; ( $(call reset_x_run,$(SYNTH_NETLIST),-nospecify $(CHECKS_CELLS) $(CHECKS_MACROS),$(CHECKS)/reset_x/synth) ) || failed=1; \
	echo "reset x: scan netlist $(SCAN_STAGE)"; ( $(call reset_x_run,$(SCAN_NETLIST),-nospecify $(CHECKS_CELLS) $(CHECKS_MACROS),$(CHECKS)/reset_x/$(SCAN_STAGE)) ) || failed=1; \
	test $$failed -eq 0

# The reset check must fail once the fill link's ready flop loses its reset term
# The AHB state and drain valid flops recover from an unknown value while the ports idle, so they make no bad input.
reset_x_fails: $(SYNTH_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS)/reset_x
	python3 tests/reset_x/remove_reset.py --netlist $(SYNTH_NETLIST) --flop 'u_fill.ready_q' \
		--lib-dir $(KIT_LIB_DIR) -o $(CHECKS)/reset_x/no_reset.v
	@if ( $(call reset_x_run,$(CHECKS)/reset_x/no_reset.v,-nospecify $(CHECKS_CELLS) $(CHECKS_MACROS),$(CHECKS)/reset_x/no_reset) ); then \
		echo "reset_x_fails: the netlist without the reset term passed"; exit 1; fi
	@grep -q 'reset x: FAIL' $(CHECKS)/reset_x/no_reset.log || \
		{ echo "reset_x_fails: the simulation did not report the unknown outputs"; exit 1; }
	@echo "reset_x_fails: the missing reset term failed the check, as it must"

# Run the reset skew check on netlist $(1), with a delay ahead of each flop that fab_rst_n reaches;
# files go to $(2).*
define reset_skew_run
rm -f $(2).log; status=0; \
python3 tests/reset_skew/skew_netlist.py --netlist $(1) --pin fab_rst_n -o $(2).v --package $(2)_pkg.sv || status=1; \
if [ $$status -eq 0 ]; then \
	printf '%s\n' -nospecify $(CHECKS_CELLS) $(CHECKS_MACROS) $(2)_pkg.sv $(2).v tests/reset_skew/reset_skew_tb.sv > $(2).f; \
	start=$$(date +%s); $(CHECKS_SIM) -f $(2).f --top reset_skew_tb > $(2).log 2>&1 || status=1; \
	grep 'reset skew:' $(2).log || true; echo "reset skew: $(notdir $(2)) took $$(( $$(date +%s) - start )) s"; \
	grep -q '^reset skew: PASS' $(2).log || status=1; \
fi; \
test $$status -eq 0
endef

reset_skew: $(SYNTH_NETLIST) $(SCAN_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS)/reset_skew
	@failed=0; \
	echo "reset skew: synthesized netlist"; ( $(call reset_skew_run,$(SYNTH_NETLIST),$(CHECKS)/reset_skew/synth) ) || failed=1; \
	echo "reset skew: scan netlist $(SCAN_STAGE)"; ( $(call reset_skew_run,$(SCAN_NETLIST),$(CHECKS)/reset_skew/$(SCAN_STAGE)) ) || failed=1; \
	test $$failed -eq 0

# The reset skew check must fail once the core reset's fabric synchronizer also takes fab_rst_n,
# which gives that pin a second synchronizer in fab_clk
reset_skew_fails: $(SYNTH_NETLIST) $(CHECKS_CELLS)
	@mkdir -p $(CHECKS)/reset_skew
	python3 tests/reset_skew/join_resets.py --netlist $(SYNTH_NETLIST) --flop u_core_reset_fab.first_stage \
		--pin fab_rst_n -o $(CHECKS)/reset_skew/joined_input.v
	@if ( $(call reset_skew_run,$(CHECKS)/reset_skew/joined_input.v,$(CHECKS)/reset_skew/joined) ); then \
		echo "reset_skew_fails: the netlist with two fabric synchronizers of fab_rst_n passed"; exit 1; fi
	@grep -q '^reset skew: .*STATUS read answered ERROR' $(CHECKS)/reset_skew/joined.log || \
		{ echo "reset_skew_fails: the simulation did not report an ERROR answer"; exit 1; }
	@echo "reset_skew_fails: the second fabric synchronizer of fab_rst_n failed the check, as it must"
