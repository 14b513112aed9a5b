# Force chain proofs
# The proof and its covers run on release 1.4's patched copy. Release 1.3's
# copy must fail the forced-low checks, and each bad case in tests/cases must
# fail its named check.

FORCE_ENV = RELEASE14_RTL=$(abspath $(R14_SRC))/rtl RELEASE13_RTL=$(abspath $(ECO_SRC))/rtl
FORCE_PROOFS := prove_port prove_uplink prove_release prove_chains prove_reader prove_gate

.PHONY: proof-force proof-force-refuted proof-force-selftest

proof-force: eco14-sources
	@mkdir -p $(PROOF_DIR)
	@for task in $(FORCE_PROOFS) reach; do \
		echo "proof-force: $$task"; \
		start=$$(date +%s); \
		( cd formal && $(FORCE_ENV) sby -f force.sby $$task -d $(PROOF_DIR)/force_$$task ) > $(PROOF_DIR)/force_$$task.log 2>&1 || \
			{ tail -n 15 $(PROOF_DIR)/force_$$task.log; echo "proof-force: $$task failed, see $(PROOF_DIR)/force_$$task.log"; exit 1; }; \
		echo "proof-force: $$task passed in $$(( $$(date +%s) - start )) s"; \
	done
	@grep -h 'reached cover statement' $(PROOF_DIR)/force_reach/PASS

# $(call expect_force_failure,TARGET,TASK,ASSERTIONS)
# ASSERTIONS is an extended regular expression over the assertion names.
define expect_force_failure
	@echo "$(1): $(2) must fail on $(3)"
	@status=0; ( cd formal && $(FORCE_ENV) sby -f force.sby $(2) -d $(PROOF_DIR)/force_$(2) ) > $(PROOF_DIR)/force_$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
		tail -n 15 $(PROOF_DIR)/force_$(2).log; \
		echo "$(1): $(2) exited with $$status, 2 expected"; exit 1; \
	fi; \
	grep -q -E 'failed assertion force_props\.($(3)) ' $(PROOF_DIR)/force_$(2).log || \
		{ echo "$(1): $(2) failed, but not on $(3)"; exit 1; }
	@grep 'failed assertion' $(PROOF_DIR)/force_$(2).log
endef

# Release 1.3's force terms
proof-force-refuted: eco-sources
	@mkdir -p $(PROOF_DIR)
	$(call expect_force_failure,proof-force-refuted,refuted_port,port_[a-z]+_low)
	$(call expect_force_failure,proof-force-refuted,refuted_uplink,uplink_valid_low)

# Bad force chains, read sequencer and window controller
proof-force-selftest: eco14-sources
	@mkdir -p $(PROOF_DIR)
	$(call expect_force_failure,proof-force-selftest,case_cfg_short,port_chain_held)
	$(call expect_force_failure,proof-force-selftest,case_up_unreset,uplink_valid_low)
	$(call expect_force_failure,proof-force-selftest,case_chain_long,uplink_force_not_later)
	$(call expect_force_failure,proof-force-selftest,case_gate_unclear,gate_wake_empty)
