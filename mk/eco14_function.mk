# Release 1.4 function checks

ECO14_BENCH = $(R14_SRC)/tb/rxfe_top_tb.sv
ECO14_BENCH_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_eco14.json) $(ECO14_BENCH)
ECO14_SYNTH_NETLIST ?= $(R14)/synth/rxfe_top.v
ECO14_LANE_NETLIST ?= $(BUILD)/synth/rxfe_lane.v
ECO14_PENDING_RUN = +test=reset_cfg,reset_pending +seed=3

.PHONY: bench-eco14-on-release13 check-reset-eco14

# The patched bench's reset run on release 1.3's RTL
# Release 1.3 lets a held response return when a pulse that one cfg_clk
# edge samples ends, so the run must fail on a forced output of the
# register port. The log decides, as in bench-mutants.
bench-eco14-on-release13: $(CELL_MODELS) eco-sources eco14-sources
	@echo "bench-eco14-on-release13: $(ECO14_PENDING_RUN) must fail on release 1.3's RTL"
	@mkdir -p $(BENCH_CASES)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_eco.json) $(ECO14_BENCH) \
		> $(BENCH_CASES)/eco14_on_release13.f
	@$(call SIM_CHECK,$(BENCH_CASES)/eco14_on_release13.f,rxfe_top_tb) $(ECO14_PENDING_RUN) +period_ns=0.7407 \
		> $(BENCH_CASES)/eco14_on_release13.log 2>&1 || true
	@grep -q '^BENCH FAIL' $(BENCH_CASES)/eco14_on_release13.log || \
		{ tail -n 5 $(BENCH_CASES)/eco14_on_release13.log; echo "bench-eco14-on-release13: the run did not fail"; exit 1; }
	@grep -q 'forced output s_axil_.* before the port runs again at edge' $(BENCH_CASES)/eco14_on_release13.log || \
		{ echo "bench-eco14-on-release13: the run failed, but not on a forced output of the register port"; exit 1; }
	@grep -m 1 'forced output s_axil_' $(BENCH_CASES)/eco14_on_release13.log
	@grep -m 1 'short resets, ' $(BENCH_CASES)/eco14_on_release13.log

# Control outputs after reset, on the patched RTL and its synthesized netlist
# The netlist comes from synth-eco14, which this target does not run. Its
# force chains are the kit's asynchronous set and reset flop, whose model
# the cell models take from the kit's Liberty like every other cell.
check-reset-eco14: $(CELL_MODELS) eco14-sources
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-eco14-rtl --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(call json_files,designs/rxfe_top_eco14.json) $(MACRO_MODELS) --cells $(CELL_MODELS) \
		--work $(CHECKS)/reset_unknowns/top_eco14_rtl --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-eco14-netlist --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(ECO14_SYNTH_NETLIST) $(ECO14_LANE_NETLIST) $(MACRO_MODELS) \
		--cells $(CELL_MODELS) --work $(CHECKS)/reset_unknowns/top_eco14_netlist --simulator '$(CHECK_SIM)'
