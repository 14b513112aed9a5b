# Release 1.3 function checks

ECO_BENCH = $(BUILD)/eco/src/tb/rxfe_top_tb.sv
ECO_SYNTH_NETLIST ?= $(BUILD)/eco/synth/rxfe_top.v
ECO_UNMAPPED_RUN = +test=unmapped +seed=12

.PHONY: check-reset-eco bench-eco-on-release

# Control outputs after reset, on the patched RTL and its synthesized netlist
# The netlist comes from synth-eco, which this target does not run.
check-reset-eco: $(CELL_MODELS) eco-sources
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-eco-rtl --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(call json_files,designs/rxfe_top_eco.json) $(MACRO_MODELS) --cells $(CELL_MODELS) \
		--work $(CHECKS)/reset_unknowns/top_eco_rtl --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-eco-netlist --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(ECO_SYNTH_NETLIST) $(BUILD)/synth/rxfe_lane.v $(MACRO_MODELS) \
		--cells $(CELL_MODELS) --work $(CHECKS)/reset_unknowns/top_eco_netlist --simulator '$(CHECK_SIM)'

# The patched bench's unmapped run on release 1.2's RTL
# Release 1.2 answers OKAY at every address, so the run must fail on the
# first unmapped write. The log decides, as in bench-mutants.
bench-eco-on-release: $(CELL_MODELS) eco-sources
	@echo "bench-eco-on-release: $(ECO_UNMAPPED_RUN) must fail on release 1.2's RTL"
	@mkdir -p $(BENCH_CASES)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top.json) $(ECO_BENCH) \
		> $(BENCH_CASES)/eco_on_release.f
	@$(call SIM_CHECK,$(BENCH_CASES)/eco_on_release.f,rxfe_top_tb) $(ECO_UNMAPPED_RUN) +period_ns=0.7407 \
		> $(BENCH_CASES)/eco_on_release.log 2>&1 || true
	@grep -q '^BENCH FAIL' $(BENCH_CASES)/eco_on_release.log || \
		{ tail -n 5 $(BENCH_CASES)/eco_on_release.log; echo "bench-eco-on-release: the run did not fail"; exit 1; }
	@grep -q "write to 0x014 answers bresp 2'b00, the register map gives 2'b10" $(BENCH_CASES)/eco_on_release.log || \
		{ echo "bench-eco-on-release: the run failed, but not on the write to 0x014"; exit 1; }
	@grep -m 1 'write to 0x014 answers' $(BENCH_CASES)/eco_on_release.log

# Shortest resets during a held response, on release 1.3
# A response held in its register comes back when a reset pulse of the
# shortest length that the interface allowed ends, until the configuration
# synchronizer's reset reaches the port, in release 1.2 and 1.3 alike. The
# run fails on release 1.3 as released; release 1.4 mends it, and its own
# bench runs the sweep in every sign-off (bench-eco14-on-release13).
.PHONY: bench-reset-pending
bench-reset-pending: $(CELL_MODELS) eco-sources
	@mkdir -p $(BENCH_CASES)
	@printf '%s\n' $(ECO_BENCH_FILES) > $(BENCH_CASES)/reset_pending.f
	@$(call SIM_CHECK,$(BENCH_CASES)/reset_pending.f,rxfe_top_tb) +test=reset_pending +seed=13 +period_ns=0.7407 \
		> $(BENCH_CASES)/reset_pending.log 2>&1 || true
	@grep -E 'ERROR' $(BENCH_CASES)/reset_pending.log | head -n 5
	@grep -q '^BENCH PASS' $(BENCH_CASES)/reset_pending.log || \
		{ echo "bench-reset-pending: $$(grep -c ERROR $(BENCH_CASES)/reset_pending.log) errors, the listed miss stands"; exit 1; }
