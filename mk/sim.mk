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

proof-cfg-hold-refuted:
	@mkdir -p $(PROOF_DIR)
	$(call expect_proof_failure,phase,rose_with_cfg_clk)
	$(call expect_proof_failure,lanes,rose_lane_resets_held)

# Proof that the reader's own-column term decides no copy in column 2
# It has not finished within its 25-minute limit, so it fails as it stands.
.PHONY: proof-copy
proof-copy:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f copy.sby -d $(PROOF_DIR)/copy

# Lane mutant proofs
# Each compares a second copy of the mutated stage with the lane's own. The
# lane 4 proof has not finished within its limit, so its target fails as it
# stands. Lane 110 changes no tagged issue, which is proved, but it changes
# win_busy, and its target expects that failure. The self-test runs the same
# comparison on a gain stage with a real fault, which must fail on its named
# assertion.
.PHONY: proof-mutant-lane4 proof-mutant-lane110 proof-mutant-lane-selftest

proof-mutant-lane4:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f lane_mutants.sby lane4 -d $(PROOF_DIR)/lane_mutants_lane4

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
