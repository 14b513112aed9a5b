# Model and simulation

.PHONY: model model-vectors model-check

# Run the adaptation experiments
model:
	python3 model/experiments.py

# Rewrite and check the golden vectors
model-vectors:
	python3 model/vectors.py

model-check:
	python3 model/vectors.py --check

# Proofs of the cfg_hold_n exceptions
# The proof must pass and its covers must be reached. The bad clock units in
# tests/cases must fail it, and the two statements that do not hold must
# keep failing on their named assertions.
PROOFS ?= $(BUILD)/proofs
PROOF_DIR = $(abspath $(PROOFS))

.PHONY: proof-cfg-hold proof-cfg-hold-selftest proof-cfg-hold-refuted

proof-cfg-hold:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f cfg_hold.sby prove -d $(PROOF_DIR)/cfg_hold_prove
	cd formal && sby -f cfg_hold.sby reach -d $(PROOF_DIR)/cfg_hold_reach

# $(call expect_proof_failure,TASK,ASSERTION)
define expect_proof_failure
	@echo "proof-cfg-hold: $(1) must fail on $(2)"
	@status=0; cd formal && sby -f cfg_hold.sby $(1) -d $(PROOF_DIR)/cfg_hold_$(1) > $(PROOF_DIR)/cfg_hold_$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
		tail -n 15 $(PROOF_DIR)/cfg_hold_$(1).log; \
		echo "proof-cfg-hold: $(1) exited with $$status, 2 expected"; exit 1; \
	fi; \
	grep -q 'failed assertion cfg_hold_props.$(2) ' $(PROOF_DIR)/cfg_hold_$(1).log || \
		{ echo "proof-cfg-hold: $(1) failed, but not on $(2)"; exit 1; }
	@grep 'failed assertion' $(PROOF_DIR)/cfg_hold_$(1).log
endef

# Each property on a clock unit from tests/cases that breaks it
proof-cfg-hold-selftest:
	@mkdir -p $(PROOF_DIR)
	$(call expect_proof_failure,case_handshakes,rose_handshakes_low)
	$(call expect_proof_failure,case_cfg_reset,rose_cfg_reset_held)
	$(call expect_proof_failure,case_lane_acks,rose_lane_acks_low)
	$(call expect_proof_failure,case_fall,fell_in_core_reset)
	$(call expect_proof_failure,case_phase,rose_with_cfg_fall)
	$(call expect_proof_failure,case_ready_lanes,ready_lanes_running)
	$(call expect_proof_failure,case_release_lanes,released_lanes_taken)

proof-cfg-hold-refuted:
	@mkdir -p $(PROOF_DIR)
	$(call expect_proof_failure,phase,rose_with_cfg_clk)
	$(call expect_proof_failure,lanes,rose_lane_resets_held)

# Proof that the reader's own-column term decides no copy in column 2
# It has not finished within its 25-minute limit, so it fails as it stands.
# The smaller models below answer the same question.
.PHONY: proof-copy
proof-copy:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f copy.sby -d $(PROOF_DIR)/copy

# Lane mutant proofs
# Each compares a second copy of the mutated stage with the lane's own. Lane 4
# changes no tagged issue and no win_busy, which tags4 and busy4 prove with
# the FIFO's own read slots. Lane 110 changes no tagged issue, which is
# proved, but it changes win_busy, and its target expects that failure. The
# self-test runs the same comparisons on gain stages with real faults, which
# must fail on their named assertions.
.PHONY: proof-mutant-lane4 proof-mutant-lane110 proof-mutant-lane-selftest

proof-mutant-lane4:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f lane_mutants.sby tags4 -d $(PROOF_DIR)/lane_mutants_tags4
	cd formal && sby -f lane_mutants.sby busy4 -d $(PROOF_DIR)/lane_mutants_busy4

# $(call expect_mutant_failure,TARGET,TASK,ASSERTION)
define expect_mutant_failure
	@echo "$(1): $(2) must fail on $(3)"
	@status=0; cd formal && sby -f lane_mutants.sby $(2) -d $(PROOF_DIR)/lane_mutants_$(2) > $(PROOF_DIR)/lane_mutants_$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
		tail -n 15 $(PROOF_DIR)/lane_mutants_$(2).log; \
		echo "$(1): $(2) exited with $$status, 2 expected"; exit 1; \
	fi; \
	grep -q 'failed assertion lane_mutants_props.$(3) ' $(PROOF_DIR)/lane_mutants_$(2).log || \
		{ echo "$(1): $(2) failed, but not on $(3)"; exit 1; }
	@grep 'failed assertion' $(PROOF_DIR)/lane_mutants_$(2).log
endef

proof-mutant-lane110:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f lane_mutants.sby tags110 -d $(PROOF_DIR)/lane_mutants_tags110
	$(call expect_mutant_failure,proof-mutant-lane110,framed110,win_busy_same)

proof-mutant-lane-selftest:
	@mkdir -p $(PROOF_DIR)
	$(call expect_mutant_failure,proof-mutant-lane-selftest,case_gain,win_busy_same)
	$(call expect_mutant_failure,proof-mutant-lane-selftest,case_tags,tagged_issue_same)
	$(call expect_mutant_failure,proof-mutant-lane-selftest,case_busy4,win_busy_same)

# Proof that lane mutant 4 changes nothing
# The clear never meets a product, a reset meets one only at its first edge,
# and the top keeps the window rule. The self-test runs each property on a
# bad copy of one module, which must fail on that property, and shows that
# the proof needs the window rule.
.PHONY: proof-lane-clear proof-lane-clear-selftest

proof-lane-clear:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f lane_clear.sby prove -d $(PROOF_DIR)/lane_clear_prove
	cd formal && sby -f lane_clear.sby width -d $(PROOF_DIR)/lane_clear_width
	cd formal && sby -f lane_clear.sby top -d $(PROOF_DIR)/lane_clear_top
	cd formal && sby -f lane_clear.sby reach -d $(PROOF_DIR)/lane_clear_reach
	cd formal && sby -f lane_clear.sby top_reach -d $(PROOF_DIR)/lane_clear_top_reach

# $(call expect_clear_failure,TASK,ASSERTION)
define expect_clear_failure
	@echo "proof-lane-clear-selftest: $(1) must fail on $(2)"
	@status=0; cd formal && sby -f lane_clear.sby $(1) -d $(PROOF_DIR)/lane_clear_$(1) > $(PROOF_DIR)/lane_clear_$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
		tail -n 15 $(PROOF_DIR)/lane_clear_$(1).log; \
		echo "proof-lane-clear-selftest: $(1) exited with $$status, 2 expected"; exit 1; \
	fi; \
	grep -q 'failed assertion $(2) ' $(PROOF_DIR)/lane_clear_$(1).log || \
		{ echo "proof-lane-clear-selftest: $(1) failed, but not on $(2)"; exit 1; }
	@grep 'failed assertion' $(PROOF_DIR)/lane_clear_$(1).log
endef

proof-lane-clear-selftest:
	@mkdir -p $(PROOF_DIR)
	$(call expect_clear_failure,case_reads,lane_clear_props.clear_product_idle)
	$(call expect_clear_failure,case_drain,lane_clear_props.clear_product_idle)
	$(call expect_clear_failure,case_product_reset,lane_clear_props.reset_second_product_idle)
	$(call expect_clear_failure,case_reset_read,lane_clear_props.reset_until_clear_idle)
	$(call expect_clear_failure,case_busy_start,lane_clear_props.busy_rises_at_open)
	$(call expect_clear_failure,case_drain_quiet,lane_clear_props.quiet_idle)
	$(call expect_clear_failure,case_drain_unreset,lane_clear_props.unreset_same)
	$(call expect_clear_failure,case_sync_unreset,lane_clear_props.unreset_in_reset)
	$(call expect_clear_failure,case_sync,lane_clear_props.reset_two_edges)
	$(call expect_clear_failure,case_top_busy,lane_clear_top_props.top_fall_after_idle)
	$(call expect_clear_failure,case_top_short,lane_clear_top_props.top_open_lasts)
	$(call expect_clear_failure,free_fall,lane_clear_props.clear_product_idle)

# Directed bench runs against the mutants that they answer
# Each run must fail, on its named message, when the bench is built with the
# mutated copy of one RTL file from tests/cases. The simulator can end a
# failed bench with status 0, so the log decides, and a log without a bench
# verdict fails the target.
BENCH_CASES = $(abspath $(BUILD))/bench_mutants
LANE_BENCH_FILES = tb/cells/kit_cells.v $(call json_files,designs/rxfe_lane.json) tb/rxfe_lane_tb.sv
TOP_BENCH_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top.json) tb/rxfe_top_tb.sv
ECO_BENCH_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(call json_files,designs/rxfe_top_eco.json) $(BUILD)/eco/src/tb/rxfe_top_tb.sv

# $(call expect_bench_failure,CASE,FILE,FILES,TOP,RUN,MESSAGE)
define expect_bench_failure
	@echo "bench-mutants: $(1) must fail $(5) on '$(6)'"
	@mkdir -p $(BENCH_CASES)
	@printf '%s\n' $(patsubst %/$(2),tests/cases/$(1)/$(2),$(3)) > $(BENCH_CASES)/$(1).f
	@grep -q 'tests/cases/$(1)/$(2)' $(BENCH_CASES)/$(1).f || \
		{ echo "bench-mutants: $(2) is not in the bench's file list"; exit 1; }
	@$(call SIM_CHECK,$(BENCH_CASES)/$(1).f,$(4)) $(5) +period_ns=0.7407 > $(BENCH_CASES)/$(1).log 2>&1 || true
	@grep -q '^BENCH FAIL' $(BENCH_CASES)/$(1).log || \
		{ tail -n 5 $(BENCH_CASES)/$(1).log; echo "bench-mutants: $(1) did not fail $(5)"; exit 1; }
	@grep -q '$(6)' $(BENCH_CASES)/$(1).log || \
		{ echo "bench-mutants: $(1) failed, but not on '$(6)'"; exit 1; }
	@grep -m 1 '$(6)' $(BENCH_CASES)/$(1).log
endef

.PHONY: bench-mutants
bench-mutants: check-cells eco-sources eco14-sources
	$(call expect_bench_failure,mutant_lane2,adc_fifo.v,$(LANE_BENCH_FILES),rxfe_lane_tb,+test=adc_start +seed=9,win_busy fell [0-9]* cycles after win_stop before time 0)
	$(call expect_bench_failure,mutant_top109,win_ctl.v,$(TOP_BENCH_FILES),rxfe_top_tb,+test=converter +seed=4,window 3 lane 0 time 0)
	$(call expect_bench_failure,mutant_top18,lane_dp.v,$(TOP_BENCH_FILES),rxfe_top_tb,+test=close +seed=6,lane 1 STATUS is)
	$(call expect_bench_failure,lane_history_late,adc_fifo.v,$(LANE_BENCH_FILES),rxfe_lane_tb,+test=history +seed=11,which no converter return at edges)
	$(call expect_bench_failure,short_reset_raw,rxfe_top.v,$(TOP_BENCH_FILES),rxfe_top_tb,+test=reset_core +seed=2,keeps [0-9]* offsets and coefficients through a one-edge core reset)
	$(call expect_bench_failure,window_after_reset,rxfe_top.v,$(TOP_BENCH_FILES),rxfe_top_tb,+test=reset_core +seed=2,window 4: time 0 is frame [0-9]*)
	$(call expect_bench_failure,mutant_top4,adapt_fir.v,$(TOP_BENCH_FILES),rxfe_top_tb,+test=registers +seed=7,register 0xe94 reads 0x00000000)
	$(call expect_bench_failure,cfg_port_early,clk_rst.v,$(TOP_BENCH_FILES),rxfe_top_tb,+test=reset_cfg +seed=3,before edge [0-9]* at which every lane bank has left reset)
	$(call expect_bench_failure,slverr_scratch,axil_regs.v,$(ECO_BENCH_FILES),rxfe_top_tb,+test=unmapped +seed=12,write to 0x010 answers bresp 2.b10)
	$(call expect_bench_failure,cfg_port_late,clk_rst.v,$(ECO14_BENCH_FILES),rxfe_top_tb,$(ECO14_PENDING_RUN),the interface gives edge [0-9]*)
	@echo "bench-mutants: every mutated file fails its directed run"

# Proofs that no frame-bank copy meets the reader in its own column and slot
# The slot table proof runs on the read sequencer under the frame buffer
# chapter's completion rules. The frame proof proves those rules and the same
# property on the sequencer and the four column slices, and its drive shows
# the model reaching completions, waits and discards. Each fails on a read
# sequencer that passes columns early.
.PHONY: proof-copy-slots proof-copy-frame proof-copy-selftest

proof-copy-slots:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f copy_slots.sby induct -d $(PROOF_DIR)/copy_slots_induct
	cd formal && sby -f copy_slots.sby prove -d $(PROOF_DIR)/copy_slots_prove
	cd formal && sby -f copy_slots.sby reach -d $(PROOF_DIR)/copy_slots_reach

COPY_DRIVE_FILES = formal/copy_frame_drive.sv formal/copy_frame_props.sv rtl/top/fb_xbar.v

proof-copy-frame:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f copy_frame.sby induct -d $(PROOF_DIR)/copy_frame_induct
	@printf '%s\n' $(COPY_DRIVE_FILES) rtl/top/fb_rdseq.v > $(PROOF_DIR)/copy_frame_drive.f
	@for seed in 1 2 3; do \
		$(call SIM_CHECK,$(PROOF_DIR)/copy_frame_drive.f,copy_frame_drive) +seed=$$seed \
			> $(PROOF_DIR)/copy_frame_drive_$$seed.log 2>&1 || { tail -n 15 $(PROOF_DIR)/copy_frame_drive_$$seed.log; exit 1; }; \
		grep -q '^model: .* [1-9][0-9]* completions, [1-9][0-9]* waiting placements, [1-9][0-9]* discards' \
			$(PROOF_DIR)/copy_frame_drive_$$seed.log || { echo "proof-copy-frame: seed $$seed reached no completion, wait or discard"; exit 1; }; \
		grep '^model:' $(PROOF_DIR)/copy_frame_drive_$$seed.log; \
	done

proof-copy-selftest:
	@mkdir -p $(PROOF_DIR)
	@echo "proof-copy-selftest: copy_slots case_pass must fail on column0_apart"
	@status=0; cd formal && sby -f copy_slots.sby case_pass -d $(PROOF_DIR)/copy_slots_case_pass \
		> $(PROOF_DIR)/copy_slots_case_pass.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then tail -n 15 $(PROOF_DIR)/copy_slots_case_pass.log; \
		echo "proof-copy-selftest: exited with $$status, 2 expected"; exit 1; fi; \
	grep -q 'failed assertion copy_slots_props.column0_apart ' $(PROOF_DIR)/copy_slots_case_pass.log || \
		{ echo "proof-copy-selftest: failed, but not on column0_apart"; exit 1; }
	@grep 'failed assertion' $(PROOF_DIR)/copy_slots_case_pass.log
	@echo "proof-copy-selftest: the frame drive must fail on a column property"
	@printf '%s\n' $(COPY_DRIVE_FILES) tests/cases/copy_pass/fb_rdseq.v > $(PROOF_DIR)/copy_frame_drive_pass.f
	@status=0; $(call SIM_CHECK,$(PROOF_DIR)/copy_frame_drive_pass.f,copy_frame_drive) +seed=1 \
		> $(PROOF_DIR)/copy_frame_drive_pass.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 15 $(PROOF_DIR)/copy_frame_drive_pass.log; \
		echo "proof-copy-selftest: drive exited with $$status, 1 expected"; exit 1; fi; \
	grep -q -E 'Scope: copy_frame_drive.model.column[0-3]_apart' $(PROOF_DIR)/copy_frame_drive_pass.log || \
		{ echo "proof-copy-selftest: drive failed, but not on a column property"; exit 1; }
	@grep -m 2 -B 1 'Scope: copy_frame_drive.model.column' $(PROOF_DIR)/copy_frame_drive_pass.log

# Top bench runs with the frame-buffer watches bound in
# Each run must end with BENCH PASS and every watch must hold. The bad read
# sequencers in tests/cases must each fail their watch in the workload run.
WATCH_RUNS = $(BUILD)/watch
WATCH_COPY = $(CHECK_PYTHON) tests/watch/run_watch.py --design designs/rxfe_top.json \
	--models tb/cells/kit_cells.v $(MACRO_MODELS) --simulator '$(call SIM_CHECK,{files},{top})' \
	--watch tests/watch/copy_watch.sv tests/watch/completion_watch.sv --expect copy_reader=4 completion=1

.PHONY: watch-copy watch-copy-selftest

watch-copy:
	@mkdir -p $(WATCH_RUNS)
	$(WATCH_COPY) --work $(WATCH_RUNS)/copy

# $(call expect_watch_failure,CASE,PATTERN)
define expect_watch_failure
	@echo "watch-copy-selftest: $(1) must fail on '$(2)'"
	@status=0; $(WATCH_COPY) --replace rtl/top/fb_rdseq.v=tests/cases/$(1)/fb_rdseq.v --only test=workload,seed=1 \
		--work $(WATCH_RUNS)/$(1) > $(WATCH_RUNS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 15 $(WATCH_RUNS)/$(1).log; \
		echo "watch-copy-selftest: $(1) exited with $$status, 1 expected"; exit 1; fi; \
	grep -q -E '$(2)' $(WATCH_RUNS)/$(1).log || { echo "watch-copy-selftest: $(1) failed, but not on '$(2)'"; exit 1; }
	@grep -E 'WATCH FAIL' $(WATCH_RUNS)/$(1).log | head -n 4
endef

watch-copy-selftest:
	@mkdir -p $(WATCH_RUNS)
	$(call expect_watch_failure,copy_meet,WATCH FAIL copy_reader [^ ]*u_xbar2)
	$(call expect_watch_failure,copy_verdict,WATCH FAIL completion .* before the last verdict)
