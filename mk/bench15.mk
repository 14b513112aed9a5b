# Release 1.5 bench runs

R15_BENCH = $(abspath $(R15))/bench
bench15_comma := ,
R15_TOP_BENCH_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_r15.json) $(R15_SRC)/tb/rxfe_top_tb.sv
R15_LANE_BENCH_FILES = tb/cells/kit_cells.v $(call json_files,designs/rxfe_lane_r15.json) $(R15_SRC)/tb/rxfe_lane_tb.sv

# The same benches on release 1.4's RTL
R15_ON_R14_TOP_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_eco14.json) $(R15_SRC)/tb/rxfe_top_tb.sv
R15_ON_R14_LANE_FILES = tb/cells/kit_cells.v $(patsubst $(R15_SRC)/%,$(R14_SRC)/%,$(call json_files,designs/rxfe_lane_r15.json)) \
	$(R15_SRC)/tb/rxfe_lane_tb.sv

R15_LATE_TOP_RUN = +test=late_return +seed=13
R15_LATE_LANE_RUN = +test=late_return +seed=13
R15_START_LANE_RUN = +test=adc_start +seed=9
R15_EDGES_RUN = +test=status_edges +seed=14
R15_TAPS = 5
R15_TAPS_CASE = $(R15_BENCH)/case_taps$(R15_TAPS)
R15_TAPS_RUN = +test=taps +seed=12 +golden=$(R15_TAPS_CASE)

# The bench instantiates the design with its own parameters, as sign-off
# asks, so the run at another TAPS takes a copy whose instance passes it
R15_TAPS_BENCH = $(R15_BENCH)/rxfe_top_tb_taps.sv
R15_TAPS_TOP_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_r15.json) $(R15_TAPS_BENCH)
R15_TAPS_ON_R14_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_eco14.json) $(R15_TAPS_BENCH)

# $(call bench15_run,NAME,FILES,TOP,RUN,PARAMETER)
# Runs one bench into $(R15_BENCH)/NAME.log, with the top's parameter set
# when PARAMETER (NAME=VALUE) is given. The simulator can end a failed bench
# with status 0, so the log decides.
define bench15_run
	@mkdir -p $(R15_BENCH)
	@printf '%s\n' $(2) > $(R15_BENCH)/$(1).f
	@start=$$(date +%s); \
	$(if $(5),$(call SIM_CHECK_PARAMETER,$(R15_BENCH)/$(1).f,$(3),$(5)),$(call SIM_CHECK,$(R15_BENCH)/$(1).f,$(3))) \
		$(4) +period_ns=0.7407 > $(R15_BENCH)/$(1).log 2>&1 || true; \
	echo "$(1): ran in $$(( $$(date +%s) - start )) s, log in $(R15_BENCH)/$(1).log"
endef

# $(call expect_bench15_pass,NAME,FILES,TOP,RUN,PARAMETER)
define expect_bench15_pass
	@echo "$(1): $(4)$(if $(5), with $(5)) must pass"
	$(call bench15_run,$(1),$(2),$(3),$(4),$(5))
	@grep -q '^BENCH PASS' $(R15_BENCH)/$(1).log || \
		{ tail -n 8 $(R15_BENCH)/$(1).log; echo "$(1): the run did not pass"; exit 1; }
	@grep -m 1 -E ' windows checked| done after ' $(R15_BENCH)/$(1).log
endef

# $(call expect_bench15_failure,NAME,FILES,TOP,RUN,PARAMETER,MESSAGE)
define expect_bench15_failure
	@echo "$(1): $(4)$(if $(5), with $(5)) must fail on '$(6)'"
	$(call bench15_run,$(1),$(2),$(3),$(4),$(5))
	@grep -q '^BENCH FAIL' $(R15_BENCH)/$(1).log || \
		{ tail -n 5 $(R15_BENCH)/$(1).log; echo "$(1): the run did not fail"; exit 1; }
	@grep -q '$(6)' $(R15_BENCH)/$(1).log || \
		{ grep -m 3 'ERROR' $(R15_BENCH)/$(1).log; echo "$(1): the run failed, but not on '$(6)'"; exit 1; }
	@grep -m 1 '$(6)' $(R15_BENCH)/$(1).log
endef

.PHONY: bench-r15 bench-r15-late-return bench-r15-late-return-lane bench-r15-status-edges bench-r15-taps bench-r15-taps-case \
	bench-r15-suite bench-r15-on-release14 bench-r15-status-mutants

bench-r15: bench-r15-late-return bench-r15-late-return-lane bench-r15-status-edges bench-r15-taps

# A converter back after win_start, at the top and in the lane
bench-r15-late-return: $(CELL_MODELS) r15-sources
	$(call expect_bench15_pass,late_return_top,$(R15_TOP_BENCH_FILES),rxfe_top_tb,$(R15_LATE_TOP_RUN))

bench-r15-late-return-lane: r15-sources
	$(call expect_bench15_pass,late_return_lane,$(R15_LANE_BENCH_FILES),rxfe_lane_tb,$(R15_LATE_LANE_RUN))
	$(call expect_bench15_pass,adc_start_lane,$(R15_LANE_BENCH_FILES),rxfe_lane_tb,$(R15_START_LANE_RUN))

# Lane and top STATUS read at the edges around a window's open
bench-r15-status-edges: $(CELL_MODELS) r15-sources
	$(call expect_bench15_pass,status_edges,$(R15_TOP_BENCH_FILES),rxfe_top_tb,$(R15_EDGES_RUN))

# Reference model case at the bench's TAPS, with the lanes adapting
# The case with adaptation off gives the same beats at every TAPS, so the
# case enables every adapting phase.
bench-r15-taps-case: r15-sources
	@echo "bench-r15-taps-case: reference model case at $(R15_TAPS) taps in $(R15_TAPS_CASE)"
	@rm -rf $(R15_TAPS_CASE)
	@mkdir -p $(R15_TAPS_CASE)
	@cd $(R15_TAPS_CASE) && $(CHECK_PYTHON) -c 'import functools, pathlib, sys; \
		sys.path.insert(0, "$(abspath $(R15_SRC))/model"); import vectors; \
		vectors.TAPS = $(R15_TAPS); \
		vectors.LaneConfig = functools.partial(vectors.LaneConfig, adapt_en=0xFE); \
		vectors.ROOT = vectors.CASES = pathlib.Path.cwd(); sys.argv = ["vectors"]; vectors.main()'
	@mv $(R15_TAPS_CASE)/top_golden/* $(R15_TAPS_CASE)/
	@grep -q '^taps = $(R15_TAPS)$$' $(R15_TAPS_CASE)/config.txt || \
		{ echo "bench-r15-taps-case: the case is not at $(R15_TAPS) taps"; exit 1; }

# Copy the bench with TAPS passed to the design
.PHONY: bench-r15-taps-bench
bench-r15-taps-bench: r15-sources
	@mkdir -p $(R15_BENCH)
	sed 's/^    rxfe_top dut ($$/    rxfe_top #(.TAPS (TAPS)) dut (/' $(R15_SRC)/tb/rxfe_top_tb.sv > $(R15_TAPS_BENCH)
	@grep -q 'rxfe_top #(.TAPS (TAPS)) dut (' $(R15_TAPS_BENCH) || \
		{ echo "bench-r15-taps-bench: the bench's design instance was not found"; exit 1; }

bench-r15-taps: $(CELL_MODELS) r15-sources bench-r15-taps-case bench-r15-taps-bench
	$(call expect_bench15_pass,taps$(R15_TAPS),$(R15_TAPS_TOP_FILES),rxfe_top_tb,$(R15_TAPS_RUN),TAPS=$(R15_TAPS))

# Every bench run that the release 1.5 descriptions list
bench-r15-suite: $(CELL_MODELS) r15-sources
	@mkdir -p $(R15_BENCH)/suite
	@printf '%s\n' $(R15_TOP_BENCH_FILES) > $(R15_BENCH)/suite/top.f
	@printf '%s\n' $(R15_LANE_BENCH_FILES) > $(R15_BENCH)/suite/lane.f
	@failed=0; \
	for level in top lane; do \
		while read -r run; do \
			name=$$level$$(echo "$$run" | tr ' +=,' '____'); \
			start=$$(date +%s); \
			$(call SIM_CHECK,$(R15_BENCH)/suite/$$level.f,rxfe_$${level}_tb) $$run +period_ns=0.7407 \
				> $(R15_BENCH)/suite/$$name.log 2>&1 || true; \
			verdict=$$(grep -m 1 '^BENCH' $(R15_BENCH)/suite/$$name.log || echo 'no verdict'); \
			echo "bench-r15-suite: $$level $$run: $$verdict in $$(( $$(date +%s) - start )) s"; \
			case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
		done < <($(CHECK_PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
			designs/rxfe_$${level}_r15.json); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-r15-suite: $$failed runs failed"; exit 1; fi
	@echo "bench-r15-suite: every listed run passes"

# The new runs on release 1.4's RTL, each failing on its own message
bench-r15-on-release14: $(CELL_MODELS) r15-sources eco14-sources bench-r15-taps-case bench-r15-taps-bench
	$(call expect_bench15_failure,late_return_top_r14,$(R15_ON_R14_TOP_FILES),rxfe_top_tb,$(R15_LATE_TOP_RUN),,lane 2 gives zeros to the end of window [0-9]*)
	$(call expect_bench15_failure,late_return_lane_r14,$(R15_ON_R14_LANE_FILES),rxfe_lane_tb,$(R15_LATE_LANE_RUN),,converter did not rejoin with its marks [345] words off)
	$(call expect_bench15_failure,adc_start_lane_r14,$(R15_ON_R14_LANE_FILES),rxfe_lane_tb,$(R15_START_LANE_RUN),,converter did not rejoin with its marks [345] words off)
	$(call expect_bench15_failure,status_edges_r14,$(R15_ON_R14_TOP_FILES),rxfe_top_tb,$(R15_EDGES_RUN),,lane [0-3] STATUS read accepted 0 edges after the open reads 0x[0-9a-f]*$(bench15_comma) bit 9 should be 0)
	@grep -q 'top STATUS read accepted 1 edges after the open reads 0x[0-9a-f]*, bit 0 should be 0' $(R15_BENCH)/status_edges_r14.log || \
		{ echo "bench-r15-on-release14: the top STATUS read at the open does not fail"; exit 1; }
	@grep -m 1 'top STATUS read accepted 1 edges' $(R15_BENCH)/status_edges_r14.log
	$(call expect_bench15_failure,taps$(R15_TAPS)_r14,$(R15_TAPS_ON_R14_FILES),rxfe_top_tb,$(R15_TAPS_RUN),TAPS=$(R15_TAPS),LANE_INFO gives [0-9]* taps$(bench15_comma) the block is elaborated with $(R15_TAPS))
	@echo "bench-r15-on-release14: every run fails on its own message"

# The STATUS run on bad copies of one RTL file each, from tests/cases
# $(call bench15_mutant,CASE,FILE,MESSAGE)
define bench15_mutant
	$(call expect_bench15_failure,$(1),$(patsubst %/$(2),tests/cases/$(1)/$(2),$(R15_TOP_BENCH_FILES)),rxfe_top_tb,$(R15_EDGES_RUN),,$(3))
	@grep -q 'tests/cases/$(1)/$(2)' $(R15_BENCH)/$(1).f || \
		{ echo "bench-r15-status-mutants: $(2) is not in the bench's file list"; exit 1; }
endef

bench-r15-status-mutants: $(CELL_MODELS) r15-sources
	$(call bench15_mutant,status_busy_low,lane_regs.v,lane 1 STATUS read accepted 2 edges after the open reads 0x[0-9a-f]*$(bench15_comma) bit 9 should be 1)
	$(call bench15_mutant,status_open_late,axil_regs.v,top STATUS read accepted 3 edges after the open reads 0x[0-9a-f]*$(bench15_comma) bit 0 should be 1)
	$(call bench15_mutant,status_accept_late,axil_regs.v,STATUS read accepted at edge [0-9]*$(bench15_comma) not at edge [0-9]*)
	@echo "bench-r15-status-mutants: every bad copy fails its STATUS check"
