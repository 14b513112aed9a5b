# Release 1.6 bench runs
# A lane that loses its converter after its fifth read after win_start,
# before its marked word, must take its first substituted word as time 0 and
# stay on the other lanes' time index. The test reset_before_mark does this
# at the top and in the lane, folded into an existing run of each level.

R16_BENCH = $(abspath $(R16))/bench
R16_TOP_BENCH_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_r16.json) $(R16_SRC)/tb/rxfe_top_tb.sv
R16_LANE_BENCH_FILES = tb/cells/kit_cells.v $(call json_files,designs/rxfe_lane_r16.json) $(R16_SRC)/tb/rxfe_lane_tb.sv

# The same benches on release 1.5's RTL
R16_ON_R15_TOP_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_r15.json) $(R16_SRC)/tb/rxfe_top_tb.sv
R16_ON_R15_LANE_FILES = tb/cells/kit_cells.v $(call json_files,designs/rxfe_lane_r15.json) $(R16_SRC)/tb/rxfe_lane_tb.sv

# The runs as the release 1.6 descriptions list them
R16_LOSS_TOP_RUN = +test=converter,late_return,reset_before_mark +seed=4
R16_LOSS_LANE_RUN = +test=late_return,reset_before_mark +seed=13

# What release 1.5 does: the lane takes its thirteenth read as time 0
R16_LOSS_TOP_MESSAGE = lane 0 takes its read 13 after win_start as time 0, not its read [67]
R16_LOSS_LANE_MESSAGE = the lane takes its read 13 after win_start as time 0

.PHONY: bench-r16 bench-r16-on-release15 bench-r16-listed bench-r16-taps

# The runs of mk/bench15.mk write into R15_BENCH, which these targets point
# at release 1.6's folder
bench-r16 bench-r16-on-release15 bench-r16-taps: R15_BENCH = $(R16_BENCH)

# Both runs must stand in the plusargs of the release 1.6 descriptions
bench-r16-listed:
	@for pair in 'rxfe_top_r16:$(R16_LOSS_TOP_RUN)' 'rxfe_lane_r16:$(R16_LOSS_LANE_RUN)'; do \
		design=$${pair%%:*}; run=$${pair#*:}; \
		$(CHECK_PYTHON) -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["bench"]["plusargs"])' \
			designs/$$design.json "$$run" || { echo "bench-r16-listed: designs/$$design.json does not list '$$run'"; exit 1; }; \
	done

bench-r16: $(CELL_MODELS) r16-sources bench-r16-listed bench-r16-taps
	$(call expect_bench15_pass,reset_before_mark_top,$(R16_TOP_BENCH_FILES),rxfe_top_tb,$(R16_LOSS_TOP_RUN))
	$(call expect_bench15_pass,reset_before_mark_lane,$(R16_LANE_BENCH_FILES),rxfe_lane_tb,$(R16_LOSS_LANE_RUN))

# The top at TAPS = 5 on release 1.6's RTL and bench, against the 5-tap
# model case, as release 1.5's run
R16_TAPS_BENCH = $(R16_BENCH)/rxfe_top_tb_taps.sv
R16_TAPS_TOP_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_r16.json) $(R16_TAPS_BENCH)

bench-r16-taps: $(CELL_MODELS) r16-sources bench-r15-taps-case
	@mkdir -p $(R16_BENCH)
	sed 's/^    rxfe_top dut ($$/    rxfe_top #(.TAPS (TAPS)) dut (/' $(R16_SRC)/tb/rxfe_top_tb.sv > $(R16_TAPS_BENCH)
	@grep -q 'rxfe_top #(.TAPS (TAPS)) dut (' $(R16_TAPS_BENCH) || \
		{ echo "bench-r16-taps: the bench's design instance was not found"; exit 1; }
	$(call expect_bench15_pass,taps$(R15_TAPS),$(R16_TAPS_TOP_FILES),rxfe_top_tb,$(R15_TAPS_RUN),TAPS=$(R15_TAPS))

bench-r16-on-release15: $(CELL_MODELS) r15-sources r16-sources
	$(call expect_bench15_failure,reset_before_mark_top_r15,$(R16_ON_R15_TOP_FILES),rxfe_top_tb,$(R16_LOSS_TOP_RUN),,$(R16_LOSS_TOP_MESSAGE))
	$(call expect_bench15_failure,reset_before_mark_lane_r15,$(R16_ON_R15_LANE_FILES),rxfe_lane_tb,$(R16_LOSS_LANE_RUN),,$(R16_LOSS_LANE_MESSAGE))
	@echo "bench-r16-on-release15: both runs fail on their own message"
