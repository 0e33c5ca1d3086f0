# Testbench simulation

SIM_TOP := glb_tile_tb
SIM_BUILD := build/tb
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := $(wildcard tb/macros/*.sv tb/cells/*.sv)
SIM_BENCH := tb/glb_ref_pkg.sv tb/glb_scenario_pkg.sv tb/glb_tile_tb.sv
SIM_FILES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# Runs as test:seed, each given the core clock period last as sign-off does
SIM_RUNS := workload:1 limits:2 random:3 random:4 ahb:5 core_reset:6 fab_reset:7 idle_reset:8 scoreboard:9
SIM_PERIOD := +period_ns=0.943

SIM_VERILATOR := $(SIM_BUILD)/verilator/V$(SIM_TOP)
SIM_POPPY_LIST := $(SIM_BUILD)/poppy/files.f

.PHONY: sim sim-two-state sim-four-state sim_fab_reset_fails

sim: sim-two-state sim-four-state

# Build once, with one simulation thread so that runs repeat exactly
$(SIM_VERILATOR): $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing --assert -Wno-fatal --threads 1 -j 4 --top-module $(SIM_TOP) \
		--Mdir $(SIM_BUILD)/verilator -o V$(SIM_TOP) $(SIM_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| { grep -A4 '%Error' $(SIM_BUILD)/verilator/build.log; exit 1; }

$(SIM_POPPY_LIST): $(SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@

# Run every entry, print its last line and time, and fail unless each exits 0, ends in
# BENCH PASS and reports no failed assertion
# $(1): simulator name, $(2): command before the plusargs
define sim_runs
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/logs/$(1)_$${test}_$${seed}.log; \
		start=$$(date +%s.%N); \
		$(2) +test=$$test +seed=$$seed $(SIM_PERIOD) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		asserts=$$(grep -c -E 'AssertFail|Assertion failed|%Error' $$log || true); \
		printf '%-10s %-12s seed %-3s %6.2f s  exit %s, %s assertion failures, %s\n' \
			$(1) $$test $$seed $$(echo "$$end - $$start" | bc) $$status $$asserts "$$last"; \
		if [ $$status -ne 0 ] || [ $$asserts -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	grep -h '^FIGURE' $(SIM_BUILD)/logs/$(1)_workload_*.log || true; \
	if [ $$failed -ne 0 ]; then echo "$(1): some runs failed, logs in $(SIM_BUILD)/logs"; exit 1; fi
endef

sim-two-state: $(SIM_VERILATOR)
	$(call sim_runs,verilator,$(SIM_VERILATOR))

# Four-state runs; the seed also sets the simulator's own
sim-four-state: $(SIM_POPPY_LIST)
	$(call sim_runs,poppy,poppy sim -f $(SIM_POPPY_LIST) --top $(SIM_TOP) --seed $$seed)

# The fab_reset run must fail on a copy of the RTL whose core side of the crossing ignores the
# fabric reset (u_fab_reset_core takes 1 in place of fab_rst_n)
SIM_BAD := $(SIM_BUILD)/fab_reset_fails
SIM_BAD_RTL := $(patsubst rtl/%,$(SIM_BAD)/rtl/%,$(SIM_RTL))

sim_fab_reset_fails: $(SIM_FILES)
	@rm -rf $(SIM_BAD) && mkdir -p $(SIM_BAD)/rtl
	@cp $(SIM_RTL) $(SIM_BAD)/rtl/
	awk '/reset_sync u_fab_reset_core/ { inside = 1 } inside && /\.rst_in_n *\(fab_rst_n\)/ { sub(/\(fab_rst_n\)/, "(1'"'"'b1)"); inside = 0 } { print }' \
		rtl/glb_tile.sv > $(SIM_BAD)/rtl/glb_tile.sv
	@test "$$({ diff rtl/glb_tile.sv $(SIM_BAD)/rtl/glb_tile.sv || true; } | grep -c '^>')" -eq 1 || \
		{ echo "sim_fab_reset_fails: u_fab_reset_core's reset input was not replaced"; exit 1; }
	@{ diff rtl/glb_tile.sv $(SIM_BAD)/rtl/glb_tile.sv || true; } | grep '^>'
	@verilator --binary --timing --assert -Wno-fatal --threads 1 -j 4 --top-module $(SIM_TOP) \
		--Mdir $(SIM_BAD)/verilator -o V$(SIM_TOP) $(SIM_MODELS) $(SIM_BAD_RTL) $(SIM_BENCH) > $(SIM_BAD)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(SIM_BAD)/build.log; echo "sim_fab_reset_fails: the copy did not build"; exit 1; }
	@status=0; $(SIM_BAD)/verilator/V$(SIM_TOP) +test=fab_reset +seed=7 $(SIM_PERIOD) > $(SIM_BAD)/fab_reset_7.log 2>&1 || status=$$?; \
		echo "sim_fab_reset_fails: fab_reset seed 7 on the copy: exit $$status"
	@grep -m 3 -E 'after [0-9] writes and a fabric reset' $(SIM_BAD)/fab_reset_7.log || true
	@grep -m 1 'BENCH FAIL' $(SIM_BAD)/fab_reset_7.log || true
	@grep -q 'after [0-9] writes and a fabric reset: register 00c reads' $(SIM_BAD)/fab_reset_7.log && \
		grep -q 'BENCH FAIL' $(SIM_BAD)/fab_reset_7.log || \
		{ echo "sim_fab_reset_fails: the fab_reset run did not fail on SHAPE after a fabric reset"; exit 1; }
	@echo "sim_fab_reset_fails: the fab_reset run failed on the copy, as it must"
