# Project checks beyond sign-off

CHECKS := $(BUILD)/checks
CHECK_PYTHON := python3
STA := sta -no_splash
CELL_MODELS := $(CHECKS)/cells/cells.v
MACRO_MODELS := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_64x64.v
MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
LANE_VIEW_LEF := $(LANE)/views/rxfe_lane.lef
LANE_VIEW_LIB := $(LANE)/views/rxfe_lane_slow.lib
CHECK_SIM := $(call SIM_CHECK,{files},{top})
CHECK_SIM_ACTIVITY := $(call SIM_ACTIVITY,{files},{top},{activity},{scope},{start},{end},{status})

# Layouts that the checks read
# Each can be pointed at another stage's output on make's command line.
LANE_PLACED_NETLIST ?= $(LANE)/place.v
TOP_PLACED_NETLIST ?= $(TOP)/place.v
LANE_FLOORPLAN_DEF ?= $(LANE)/1_floorplan.def
TOP_FLOORPLAN_DEF ?= $(TOP)/1_floorplan.def
LANE_CELLS_DEF ?= $(LANE)/final.def
TOP_CELLS_DEF ?= $(TOP)/final.def
LANE_FINAL_DEF ?= $(LANE)/final.def
LANE_FINAL_SPEF ?= $(LANE)/final.spef
LANE_FINAL_NETLIST ?= $(LANE)/final.v
TOP_FINAL_DEF ?= $(TOP)/final.def
TOP_FINAL_SPEF ?= $(TOP)/final.spef
TOP_FINAL_NETLIST ?= $(TOP)/final.v
LANE_SIGNOFF_REPORT ?= $(BUILD)/signoff/rxfe_lane/report.json
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/rxfe_top/report.json
SKEW_SCHEDULE ?=
TOP_WORKLOAD ?= +test=workload +seed=1

.PHONY: checks checks-now checks-routed checks-selftest check-cells \
	check-scan-lane check-scan-top check-reset-rtl check-reset-netlist \
	check-floorplan check-hold-slvt-lane check-hold-slvt-top check-clock-lane check-clock-top \
	check-power check-flat-timing check-flat-ir

# Every check, and those that the placed layouts allow
checks: checks-now checks-routed
checks-now: check-scan-lane check-scan-top check-reset-rtl check-reset-netlist check-floorplan
checks-routed: check-hold-slvt-lane check-hold-slvt-top check-clock-lane check-clock-top \
	check-power check-flat-timing check-flat-ir

# Cell models from the kit's Liberty
check-cells: $(CELL_MODELS)
$(CELL_MODELS): scripts/checks/cell_models.py
	$(CHECK_PYTHON) scripts/checks/cell_models.py --output $@

# Scan shift through every chain
check-scan-lane: $(CELL_MODELS)
	$(CHECK_PYTHON) scripts/checks/scan_shift.py --level lane --netlist $(LANE_PLACED_NETLIST) --top rxfe_lane \
		--cells $(CELL_MODELS) --work $(CHECKS)/scan_shift/lane --simulator '$(CHECK_SIM)'

# The top's chains 8 to 39 run through the lanes' own netlists. The cfg_clk
# divider stays off the chains (flow/top/settings.tcl), and repair may give
# it a scan flop's footprint with its scan input on its data input.
check-scan-top: $(CELL_MODELS)
	$(CHECK_PYTHON) scripts/checks/scan_shift.py --level top --netlist $(TOP_PLACED_NETLIST) --top rxfe_top --chains 40 \
		--keep-out 'u_clk_rst.u_div.toggle*' \
		--cells $(CELL_MODELS) --models $(MACRO_MODELS) --block rxfe_lane=$(LANE_PLACED_NETLIST) \
		--work $(CHECKS)/scan_shift/top --simulator '$(CHECK_SIM)'

# Control outputs after reset, on the RTL and the synthesized netlists
check-reset-rtl: $(CELL_MODELS)
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level lane-rtl --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources $(call json_files,designs/rxfe_lane.json) --cells $(CELL_MODELS) \
		--work $(CHECKS)/reset_unknowns/lane_rtl --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-rtl --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(call json_files,designs/rxfe_top.json) $(MACRO_MODELS) --cells $(CELL_MODELS) \
		--work $(CHECKS)/reset_unknowns/top_rtl --simulator '$(CHECK_SIM)'

check-reset-netlist: $(CELL_MODELS)
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level lane-netlist --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources $(BUILD)/synth/rxfe_lane.v --cells $(CELL_MODELS) \
		--work $(CHECKS)/reset_unknowns/lane_netlist --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-netlist --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(BUILD)/synth/rxfe_top.v $(BUILD)/synth/rxfe_lane.v $(MACRO_MODELS) \
		--cells $(CELL_MODELS) --work $(CHECKS)/reset_unknowns/top_netlist --simulator '$(CHECK_SIM)'

# Starting utilization and plain channels
check-floorplan:
	CHECK_LEVEL=lane CHECK_DEF=$(LANE_FLOORPLAN_DEF) $(OPENROAD) -exit scripts/checks/floorplan_targets.tcl 2>&1 \
		| grep -E '^(PASS|FAIL|floorplan_targets)'
	CHECK_LEVEL=top CHECK_DEF=$(TOP_FLOORPLAN_DEF) LANE_LEF=$(LANE_VIEW_LEF) \
		$(OPENROAD) -exit scripts/checks/floorplan_targets.tcl 2>&1 | grep -E '^(PASS|FAIL|floorplan_targets)'

# Hold buffer area and SLVT share of each level
check-hold-slvt-lane:
	CHECK_LEVEL=lane CHECK_DEF=$(LANE_CELLS_DEF) $(OPENROAD) -exit scripts/checks/hold_slvt.tcl 2>&1 \
		| grep -E '^(PASS|FAIL|hold_slvt)'

check-hold-slvt-top:
	CHECK_LEVEL=top CHECK_DEF=$(TOP_CELLS_DEF) LANE_LEF=$(LANE_VIEW_LEF) $(OPENROAD) -exit scripts/checks/hold_slvt.tcl 2>&1 \
		| grep -E '^(PASS|FAIL|hold_slvt)'

# Clock insertion and skew
# The lane's run writes its arrivals, which the top's run adds to its own.
check-clock-lane:
	CHECK_LEVEL=lane CHECK_DEF=$(LANE_FINAL_DEF) CHECK_SPEF=$(LANE_FINAL_SPEF) CHECK_SDC=$(LANE_SDC) \
		CHECK_FIGURES=$(CHECKS)/clock_tree/lane_arrivals.txt SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
		$(OPENROAD) -exit scripts/checks/clock_tree.tcl 2>&1 | grep -E '^(PASS|FAIL|clock_tree)'

# The top's scheduled offsets stand in its skew schedule
TOP_SKEW_SCHEDULE ?= flow/top/skew_schedule.txt

check-clock-top: check-clock-lane
	CHECK_LEVEL=top CHECK_DEF=$(TOP_FINAL_DEF) CHECK_SPEF=$(TOP_FINAL_SPEF) CHECK_SDC=$(TOP_SDC) \
		LANE_LEF=$(LANE_VIEW_LEF) LANE_LIB=$(LANE_VIEW_LIB) \
		CHECK_FIGURES=$(CHECKS)/clock_tree/lane_arrivals.txt SKEW_SCHEDULE=$(if $(SKEW_SCHEDULE),$(SKEW_SCHEDULE),$(TOP_SKEW_SCHEDULE)) \
		CHECK_PENDING=signoff/pending $(OPENROAD) -exit scripts/checks/clock_tree.tcl 2>&1 | grep -E '^(PASS|FAIL|OPEN|clock_tree)'

# Idle against full-load power, from the top's workload on the final netlists
check-power: $(CELL_MODELS)
	$(CHECK_PYTHON) scripts/checks/idle_power.py --level top --bench-top rxfe_top_tb \
		--sources $(CELL_MODELS) $(MACRO_MODELS) $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) tb/rxfe_top_tb.sv \
		--plusargs '$(TOP_WORKLOAD)' --design rxfe_top --netlists $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
		--libs $(MACRO_LIBS) --spef $(TOP_FINAL_SPEF) $(foreach index,0 1 2 3,u_lane$(index)=$(LANE_FINAL_SPEF)) \
		--window-sources $(CELL_MODELS) $(call json_files,designs/rxfe_top.json) $(MACRO_MODELS) tb/rxfe_top_tb.sv \
		--scope rxfe_top_tb/dut --work $(CHECKS)/idle_power/top \
		--simulator '$(CHECK_SIM)' --activity-simulator '$(CHECK_SIM_ACTIVITY)' --timer '$(STA)'

# Register libraries for the open timer
GATE_LIBS := $(CHECKS)/gate_libs
GATE_LIB_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_[SF]?_nldm_220123.lib)
$(GATE_LIBS)/stamp: scripts/checks/gate_libs.py $(GATE_LIB_SOURCES)
	$(CHECK_PYTHON) scripts/checks/gate_libs.py --output $(GATE_LIBS) $(GATE_LIB_SOURCES)
	touch $@

# Flat timing in every mode at both corners
# The six sessions run side by side, one thread each. Every session runs
# even when one fails, and the target fails at the end. Scan capture is
# timed here only, because sign-off has no capture mode.
FLAT_MODES := func shift capture
FLAT_FUNC_EXTRA_SDC ?=

check-flat-timing: $(GATE_LIBS)/stamp
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/flat_timing_*.status
	@for mode in $(FLAT_MODES); do \
		for corner in slow fast; do \
			{ FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/rxfe_top.$$mode.sdc FLAT_GATE_LIBS=$(GATE_LIBS) \
			FLAT_EXTRA_SDC=$$([ $$mode = func ] && echo $(FLAT_FUNC_EXTRA_SDC)) \
			FLAT_UNCONSTRAINED=$(CHECKS)/flat_timing_$${mode}_$${corner}.unconstrained \
			FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
			FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_LANE_SPEF=$(LANE_FINAL_SPEF) \
			$(STA) -threads 1 -exit scripts/checks/flat_timing.tcl > $(CHECKS)/flat_timing_$${mode}_$${corner}.log 2>&1; \
			echo $$? > $(CHECKS)/flat_timing_$${mode}_$${corner}.status; } & \
		done; \
	done; \
	wait; \
	failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in slow fast; do \
			grep -E '^(PASS|FAIL|flat_timing)' $(CHECKS)/flat_timing_$${mode}_$${corner}.log; \
			[ "$$(cat $(CHECKS)/flat_timing_$${mode}_$${corner}.status)" = 0 ] || failed=1; \
		done; \
	done; \
	exit $$failed

# Parts of the cfg_clk insertion delay and the paths between the domains, flat
# The slow corner gives the insertion and setup, the fast one the hold.
.PHONY: clock-parts
clock-parts: $(GATE_LIBS)/stamp
	@mkdir -p $(CHECKS)
	@for corner in slow fast; do \
		FLAT_CLOCK_PARTS=1 FLAT_MODE=func FLAT_CORNER=$$corner FLAT_SDC=constraints/rxfe_top.func.sdc FLAT_GATE_LIBS=$(GATE_LIBS) \
		FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
		FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_LANE_SPEF=$(LANE_FINAL_SPEF) \
		$(STA) -threads 1 -exit scripts/checks/flat_timing.tcl > $(CHECKS)/clock_parts_$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
		grep -E '^(FAIL|flat_timing)' $(CHECKS)/clock_parts_$$corner.log | grep -v ': input '; \
		grep -q 'not a judgement' $(CHECKS)/clock_parts_$$corner.log || exit 1; \
	done

# Named risk paths, flat and in the lane alone
# Setup is taken at the slow corner and hold at the fast one, each session
# with one corner loaded.
RISK_PATHS := $(CHECKS)/risk_paths

.PHONY: risk-paths
risk-paths:
	@mkdir -p $(RISK_PATHS)
	@rm -f $(RISK_PATHS)/*.status
	@for level in flat lane; do \
		for corner in slow fast; do \
			{ RISK_LEVEL=$$level RISK_CORNER=$$corner \
			RISK_SDC=$$([ $$level = flat ] && echo constraints/rxfe_top.func.sdc || echo constraints/rxfe_lane.func.sdc) \
			RISK_TOP_NETLIST=$(TOP_FINAL_NETLIST) RISK_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
			RISK_TOP_SPEF=$(TOP_FINAL_SPEF) RISK_LANE_SPEF=$(LANE_FINAL_SPEF) \
			$(STA) -threads 1 -exit scripts/risk_paths.tcl > $(RISK_PATHS)/$${level}_$${corner}.log 2>&1; \
			echo $$? > $(RISK_PATHS)/$${level}_$${corner}.status; } & \
		done; \
	done; \
	wait; \
	failed=0; \
	for level in flat lane; do \
		for corner in slow fast; do \
			grep -E '^(FAIL|FIGURE)' $(RISK_PATHS)/$${level}_$${corner}.log | sed "s/^/$$level /"; \
			[ "$$(cat $(RISK_PATHS)/$${level}_$${corner}.status)" = 0 ] || { echo "risk_paths: $$level $$corner session failed"; failed=1; }; \
		done; \
	done; \
	exit $$failed

# Lane outline table for the constraints document
.PHONY: outline-table
outline-table:
	$(CHECK_PYTHON) scripts/outline_table.py --log $(LANE)/logs/1_floorplan.log --scan-log $(LANE)/logs/3_scan.log \
		--netlist $(BUILD)/synth/rxfe_lane.v --stamp $(LANE)/1_floorplan.stamp \
		--def $(LANE)/1_floorplan.def --def $(LANE_FINAL_DEF) --limits signoff/rxfe_lane.limits.toml \
		--command 'make outline-table' --output doc/generated/lane_outline.rst

# Named risk path tables for the skew schedule, from the logs of risk-paths
RISK_RUN ?=

.PHONY: risk-path-tables
risk-path-tables:
	$(CHECK_PYTHON) scripts/risk_path_table.py --logs $(RISK_PATHS) --schedule $(TOP_SKEW_SCHEDULE) --run '$(RISK_RUN)' \
		--command 'make risk-paths risk-path-tables' \
		--output doc/generated/risk_paths.rst --gates-output doc/generated/root_gates.rst

# Sum of both levels' static IR drop
check-flat-ir:
	$(CHECK_PYTHON) scripts/checks/flat_ir.py --lane $(LANE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)

# Figures for the integration notes
# Each timing session holds one mode and one corner, flat over the routed
# lanes with both levels' parasitics.
INTEGRATION_FIGURES ?= $(BUILD)/integration
INTEGRATION_THREADS ?= 2

.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_FIGURES)
	$(CHECK_PYTHON) scripts/integration/pin_map.py --def $(TOP_FINAL_DEF) > $(INTEGRATION_FIGURES)/pin_map.log
	$(CHECK_PYTHON) scripts/integration/chain_lengths.py --top-netlist $(TOP_FINAL_NETLIST) \
		--lane-netlist $(LANE_FINAL_NETLIST) > $(INTEGRATION_FIGURES)/chain_lengths.log
	@for mode in func shift; do \
		for corner in slow fast; do \
			echo "integration-figures: $$mode at the $$corner corner"; \
			FIGURE_MODE=$$mode FIGURE_CORNER=$$corner FIGURE_SDC=constraints/rxfe_top.$$mode.sdc \
			FIGURE_TOP_NETLIST=$(TOP_FINAL_NETLIST) FIGURE_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
			FIGURE_TOP_SPEF=$(TOP_FINAL_SPEF) FIGURE_LANE_SPEF=$(LANE_FINAL_SPEF) \
			$(STA) -threads $(INTEGRATION_THREADS) -exit scripts/integration/clock_figures.tcl \
				> $(INTEGRATION_FIGURES)/clock_$${mode}_$${corner}.log 2>&1 \
				|| { tail -n 5 $(INTEGRATION_FIGURES)/clock_$${mode}_$${corner}.log; exit 1; }; \
		done; \
	done
	@grep -h '^FIGURE' $(INTEGRATION_FIGURES)/*.log

# Each check on its bad input
# A check passes this test only when it exits with 1, a judged failure, and
# names the item that the case breaks.
# $(call expect_failure,NAME,PATTERN,COMMAND)
define expect_failure
	@echo "checks-selftest: $(1)"
	@status=0; $(3) > $(CHECKS)/cases/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
		tail -n 15 $(CHECKS)/cases/$(1).log; \
		echo "checks-selftest: $(1) exited with $$status on its bad input, 1 expected"; exit 1; \
	fi; \
	if ! grep -q -E '$(2)' $(CHECKS)/cases/$(1).log; then \
		echo "checks-selftest: $(1) failed, but not on '$(2)'"; exit 1; \
	fi; \
	grep -E '^FAIL' $(CHECKS)/cases/$(1).log | head -n 3
endef

checks-selftest: $(CELL_MODELS) $(GATE_LIBS)/stamp
	@mkdir -p $(CHECKS)/cases
	$(CHECK_PYTHON) tests/cases/scan_shift/make_case.py $(CHECKS)/cases/scan_case.v
	$(call expect_failure,scan_shift,^FAIL case chain 2:,\
		$(CHECK_PYTHON) scripts/checks/scan_shift.py --level case --netlist $(CHECKS)/cases/scan_case.v --top scan_case \
		--cells $(CELL_MODELS) --work $(CHECKS)/cases/scan_shift --simulator '$(CHECK_SIM)')
	$(call expect_failure,reset_unknowns,^FAIL case smp_valid:,\
		$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level case --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources tests/cases/reset_unknowns/lane_without_reset.v --cells $(CELL_MODELS) \
		--work $(CHECKS)/cases/reset_unknowns --simulator '$(CHECK_SIM)')
	$(CHECK_PYTHON) tests/cases/clock_tree/make_case.py $(CHECKS)/cases/clock_case.def
	$(call expect_failure,clock_tree,^FAIL lane core_clk skew:,\
		CHECK_LEVEL=lane CHECK_DEF=$(CHECKS)/cases/clock_case.def CHECK_SDC=tests/cases/clock_tree/case.sdc \
		CHECK_FIGURES=$(CHECKS)/cases/clock_arrivals.txt $(OPENROAD) -exit scripts/checks/clock_tree.tcl)
	$(CHECK_PYTHON) tests/cases/clock_tree/make_top_case.py $(CHECKS)/cases/clock_top
	$(call expect_failure,clock_tree_top,^FAIL top core_clk skew:,\
		CHECK_LEVEL=top CHECK_DEF=$(CHECKS)/cases/clock_top/top_case.def CHECK_SDC=tests/cases/clock_tree/top_case.sdc \
		LANE_LEF=$(CHECKS)/cases/clock_top/lane_case.lef LANE_LIB=$(CHECKS)/cases/clock_top/lane_case.lib \
		CHECK_FIGURES=$(CHECKS)/cases/clock_top/lane_arrivals.txt $(OPENROAD) -exit scripts/checks/clock_tree.tcl)
	$(call expect_failure,clock_tree_top_offset,^FAIL top cfg_clk offset from the lanes:,\
		CHECK_LEVEL=top CHECK_DEF=$(CHECKS)/cases/clock_top/top_case.def CHECK_SDC=tests/cases/clock_tree/top_case.sdc \
		LANE_LEF=$(CHECKS)/cases/clock_top/lane_case.lef LANE_LIB=$(CHECKS)/cases/clock_top/lane_case.lib \
		CHECK_FIGURES=$(CHECKS)/cases/clock_top/lane_arrivals.txt SKEW_SCHEDULE=tests/cases/clock_tree/top_schedule.txt \
		$(OPENROAD) -exit scripts/checks/clock_tree.tcl)
	$(CHECK_PYTHON) tests/cases/hold_slvt/make_case.py $(CHECKS)/cases/hold_case.def
	$(call expect_failure,hold_slvt,^FAIL case hold buffer area:,\
		CHECK_LEVEL=case CHECK_DEF=$(CHECKS)/cases/hold_case.def $(OPENROAD) -exit scripts/checks/hold_slvt.tcl)
	@grep -q '^FAIL case SLVT cells' $(CHECKS)/cases/hold_slvt.log || { echo "checks-selftest: hold_slvt passed the SLVT share"; exit 1; }
	$(CHECK_PYTHON) tests/cases/floorplan_targets/make_case.py $(CHECKS)/cases/floorplan_case.def
	$(call expect_failure,floorplan_targets,^FAIL top plain channels:,\
		CHECK_LEVEL=top CHECK_DEF=$(CHECKS)/cases/floorplan_case.def $(OPENROAD) -exit scripts/checks/floorplan_targets.tcl)
	@grep -q '^FAIL top starting utilization' $(CHECKS)/cases/floorplan_targets.log || { echo "checks-selftest: floorplan_targets passed the utilization"; exit 1; }
	$(call expect_failure,idle_power,^FAIL case idle power:,\
		$(CHECK_PYTHON) scripts/checks/idle_power.py --level case --bench-top power_case_bench \
		--sources $(CELL_MODELS) tests/cases/idle_power/power_case.v tests/cases/idle_power/power_case_bench.sv \
		--design power_case --netlists tests/cases/idle_power/power_case.v --sdc tests/cases/idle_power/case.sdc \
		--scope power_case_bench/dut --work $(CHECKS)/cases/idle_power \
		--simulator '$(CHECK_SIM)' --activity-simulator '$(CHECK_SIM_ACTIVITY)' --timer '$(STA)')
	$(CHECK_PYTHON) tests/cases/flat_timing/make_case.py $(CHECKS)/cases/flat_timing
	$(call expect_failure,flat_timing,^FAIL func slow setup:,\
		FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_timing/case.sdc FLAT_ESTIMATE=1 FLAT_GATE_LIBS=$(GATE_LIBS) \
		FLAT_UNCONSTRAINED=$(CHECKS)/cases/flat_timing.unconstrained \
		FLAT_TOP_NETLIST=$(CHECKS)/cases/flat_timing/top.v FLAT_LANE_NETLIST=$(CHECKS)/cases/flat_timing/lane.v \
		$(STA) -exit scripts/checks/flat_timing.tcl)
	$(call expect_failure,gate_libs,^FAIL gate_libs: no clock gate condition,\
		$(CHECK_PYTHON) scripts/checks/gate_libs.py --output $(CHECKS)/cases/gate_libs \
		$(GATE_LIBS)/$(notdir $(firstword $(GATE_LIB_SOURCES))))
	$(call expect_failure,flat_ir,^FAIL flat static IR drop:,\
		$(CHECK_PYTHON) scripts/checks/flat_ir.py --lane tests/cases/flat_ir/lane_report.json --top tests/cases/flat_ir/top_report.json)
	$(call expect_failure,outline_table,^FAIL outline_table: core and die:,\
		$(CHECK_PYTHON) scripts/outline_table.py --log tests/cases/outline_table_bad/floorplan.log \
		--scan-log tests/cases/outline_table_bad/scan.log --netlist tests/cases/outline_table_bad/lane.v \
		--stamp tests/cases/outline_table_bad/floorplan.stamp --limits signoff/rxfe_lane.limits.toml \
		--output $(CHECKS)/cases/lane_outline.rst)
	@echo "checks-selftest: every check failed on its bad input, as it must"
