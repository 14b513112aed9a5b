# Release 1.5: the lane's FIFO realigns a returning converter over a whole
# frame, the divided clock is modelled as its flop behaves, and the top's
# TAPS reaches the lanes. Release 1.5 applies its patches after release
# 1.4's to a copy of its own and builds under $(R15).

R15 := $(BUILD)/r15
R15_SRC := $(R15)/src
R15_PATCHES := $(R14_PATCHES) eco/rtl_1.5.patch $(wildcard eco/bench_1.5.patch)

.PHONY: r15-sources

# Patched copies of the RTL, bench and model
r15-sources: $(R15)/sources.stamp
$(R15)/sources.stamp: FORCE
	$(call stage,r15-sources,$@,scripts/eco_sources.sh $(R15_PATCHES) $(ECO_SOURCE_FILES),$(R15_SRC)/rtl/lane/adc_fifo.v,\
		bash scripts/eco_sources.sh $(R15_SRC) $(R15_PATCHES),$(R15)/logs/sources.log)

# ---------------------------------------------------------------------------
# Lane of release 1.5
# A new run of the lane's flow on the patched RTL, with release 1.2's core
# and pins (flow/lane15/settings.tcl), in a folder of its own. Release 1.2's
# lane stays built under $(LANE), because the top's layout comes from it.

R15_LANE := $(R15)/lane
R15_LANE_RTL = $(call json_files,designs/rxfe_lane_r15.json)
R15_LANE_ENV := LANE_RELEASE_SETTINGS=flow/lane15/settings.tcl
R15_LANE_SETTINGS := flow/lane15/settings.tcl flow/lane/pins_from_def.tcl constraints/rxfe_lane_r15.repair.sdc constraints/rxfe_lane_r15.repair_shift.sdc $(LANE_SETTINGS) $(LANE)/1_floorplan.def

.PHONY: synth-lane15 floorplan-lane15 place-lane15 route-lane15 eco-lane15 gds-lane15 views-lane15

synth-lane15: $(R15)/synth/rxfe_lane.stamp
$(R15)/synth/rxfe_lane.stamp: $(R15)/sources.stamp FORCE
	$(call stage,synth-lane15,$@,tools/synth.tcl flow/common/kit.tcl $(R15_LANE_RTL) $(LANE_SDC),$(R15)/synth/rxfe_lane.v,\
		SYNTH_PARAMS="$(LANE_PARAMS)" $(SYNTH) rxfe_lane $(R15)/synth/rxfe_lane.v $(LANE_SDC) $(R15_LANE_RTL),$(R15)/synth/rxfe_lane.log)

floorplan-lane15: $(R15_LANE)/1_floorplan.stamp
$(R15_LANE)/1_floorplan.stamp: $(R15)/synth/rxfe_lane.stamp $(LANE)/1_floorplan.stamp FORCE
	$(call stage,floorplan-lane15,$@,flow/lane/1_floorplan.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $(R15)/synth/rxfe_lane.v,$(R15_LANE)/1_floorplan.odb,\
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/1_floorplan.tcl,$(R15_LANE)/logs/1_floorplan.log)

$(R15_LANE)/2_pdn.stamp: $(R15_LANE)/1_floorplan.stamp FORCE
	$(call stage,pdn-lane15,$@,flow/lane/2_pdn.tcl $(R15_LANE_SETTINGS) $<,$(R15_LANE)/2_pdn.odb,\
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/2_pdn.tcl,$(R15_LANE)/logs/2_pdn.log)

$(R15_LANE)/3_scan.stamp: $(R15_LANE)/2_pdn.stamp FORCE
	$(call stage,scan-lane15,$@,flow/lane/3_scan.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $<,$(R15_LANE)/3_scan.odb,\
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/3_scan.tcl,$(R15_LANE)/logs/3_scan.log)

place-lane15: $(R15_LANE)/4_place.stamp
$(R15_LANE)/4_place.stamp: $(R15_LANE)/3_scan.stamp FORCE
	$(call stage,place-lane15,$@,flow/lane/4_place.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $<,$(R15_LANE)/4_place.odb,\
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/4_place.tcl,$(R15_LANE)/logs/4_place.log)

$(R15_LANE)/5_cts.stamp: $(R15_LANE)/4_place.stamp FORCE
	$(call stage,cts-lane15,$@,flow/lane/5_cts.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $<,$(R15_LANE)/5_cts.odb,\
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/5_cts.tcl,$(R15_LANE)/logs/5_cts.log)

# Keep-outs where release 1.4's top drops vias into its lanes
$(R15)/lane_keepouts.stamp: $(R14_TOP)/eco.stamp $(LANE)/8_eco.stamp FORCE
	$(call stage,lane15-keepouts,$@,scripts/lane_keepouts.py $(R14_TOP)/final.def $(LANE)/final.def,$(R15)/lane_keepouts.tcl,\
		$(PYTHON) scripts/lane_keepouts.py --top-def $(R14_TOP)/final.def --lane-def $(LANE)/final.def \
		--output $(R15)/lane_keepouts.tcl,$(R15)/logs/lane_keepouts.log)

route-lane15: $(R15_LANE)/6_route.stamp
$(R15_LANE)/6_route.stamp: $(R15_LANE)/5_cts.stamp $(R15)/lane_keepouts.stamp FORCE
	$(call stage,route-lane15,$@,flow/lane/6_route.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $< $(R15)/lane_keepouts.tcl,$(R15_LANE)/6_route.odb,\
		$(R15_LANE_ENV) $(PNR_ROUTE) -exit flow/lane/6_route.tcl,$(R15_LANE)/logs/6_route.log)

$(R15_LANE)/7_finish.stamp: $(R15_LANE)/6_route.stamp FORCE
	$(call stage,finish-lane15,$@,flow/lane/7_finish.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $<,$(R15_LANE)/7_finish.odb,\
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/7_finish.tcl,$(R15_LANE)/logs/7_finish.log)

eco-lane15: $(R15_LANE)/8_eco.stamp
$(R15_LANE)/8_eco.stamp: $(R15_LANE)/7_finish.stamp FORCE
	$(call stage,eco-lane15,$@,flow/lane/8_eco.tcl flow/common/eco.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $<,$(R15_LANE)/8_eco.odb,\
		$(R15_LANE_ENV) $(PNR_ROUTE) -exit flow/lane/8_eco.tcl,$(R15_LANE)/logs/8_eco.log)

gds-lane15: $(R15_LANE)/final_gds.stamp
$(R15_LANE)/final_gds.stamp: $(R15_LANE)/8_eco.stamp FORCE
	$(call stage,gds-lane15,$@,flow/common/gds_merge.py $<,$(R15_LANE)/final.gds,\
		$(PYTHON) flow/common/gds_merge.py --def $(R15_LANE)/final.def --tech $(KIT_LYT) --tech-lef $(KIT_TECH_LEF) \
		--lef $(KIT_CELL_LEFS) --gds $(KIT_CELL_GDS) --output $(R15_LANE)/final.gds,$(R15_LANE)/logs/gds.log)

# One session for each corner, from the routed database, as for the lane
views-lane15: $(foreach corner,$(LANE_CORNERS),$(R15_LANE)/views/$(corner).stamp) \
	$(foreach corner,$(LANE_SHIFT_CORNERS),$(R15_LANE)/views/shift_$(corner).stamp)
$(R15_LANE)/views/%.stamp: $(R15_LANE)/8_eco.stamp FORCE
	$(call stage,views-lane15 $*,$@,flow/lane/5_views.tcl $(R15_LANE_SETTINGS) $(LANE_SDC) $<,$(R15_LANE)/views/rxfe_lane_$*.lib,\
		VIEW_CORNER=$* VIEW_SOURCE=$(R15_LANE)/8_eco.odb VIEW_STAGE=routed \
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/5_views.tcl,$(R15_LANE)/logs/5_views_$*.log)
$(R15_LANE)/views/shift_%.stamp: $(R15_LANE)/8_eco.stamp FORCE
	$(call stage,views-lane15 shift $*,$@,flow/lane/5_views.tcl $(R15_LANE_SETTINGS) $(LANE_SHIFT_SDC) $<,$(R15_LANE)/views/rxfe_lane_shift_$*.lib,\
		VIEW_MODE=shift VIEW_CORNER=$* VIEW_SOURCE=$(R15_LANE)/8_eco.odb VIEW_STAGE=routed \
		$(R15_LANE_ENV) $(PNR) -exit flow/lane/5_views.tcl,$(R15_LANE)/logs/5_views_shift_$*.log)

# ---------------------------------------------------------------------------
# Top of release 1.5
# The top's own logic is release 1.4's, so its routed layout is release
# 1.4's, with release 1.5's lane in its four places. The patched top is
# synthesized only so that equivalence can compare the layout with it.

R15_TOP := $(R15)/top
R15_RTL = $(filter-out $(R15_SRC)/rtl/lane/%,$(call json_files,designs/rxfe_top_r15.json)) $(R15_SRC)/rtl/lane/rxfe_lane.v
R15_TOP_MACRO_LIBS := $(filter-out $(LANE)/%,$(TOP_MACRO_LIBS)) $(R15_LANE)/views/rxfe_lane_slow.lib
R15_TOP_MACRO_LEFS := $(filter-out $(TOP_LANE_VIEWS)/%,$(TOP_MACRO_LEFS)) $(R15_LANE)/views/rxfe_lane.lef

.PHONY: synth-r15 r15-gds

synth-r15: $(R15)/synth/rxfe_top.stamp
$(R15)/synth/rxfe_top.stamp: $(R15)/sources.stamp $(R15_LANE)/views/slow.stamp FORCE
	$(call stage,synth-r15,$@,tools/synth.tcl flow/common/kit.tcl $(R15_RTL) $(TOP_SDC) $(R15_TOP_MACRO_LIBS),$(R15)/synth/rxfe_top.v,\
		SYNTH_USE='$(R14_SYNTH_USE)' SYNTH_BLACKBOX=rxfe_lane SYNTH_MACRO_LIBS="$(R15_TOP_MACRO_LIBS)" \
		$(SYNTH) rxfe_top $(R15)/synth/rxfe_top.v $(TOP_SDC) $(R15_RTL),$(R15)/synth/rxfe_top.log)

# GDS of release 1.4's routed top with release 1.5's lane
r15-gds: $(R15_TOP)/final_gds.stamp
$(R15_TOP)/final_gds.stamp: $(R14_TOP)/eco.stamp $(R15_LANE)/final_gds.stamp FORCE
	$(call stage,r15-gds,$@,flow/common/gds_merge.py $(R14_TOP)/eco.stamp $(R15_LANE)/final.gds,$(R15_TOP)/final.gds,\
		$(PYTHON) flow/common/gds_merge.py --def $(R14_TOP)/final.def --tech $(KIT_LYT) --tech-lef $(KIT_TECH_LEF) \
		--lef $(KIT_CELL_LEFS) $(R15_TOP_MACRO_LEFS) --gds $(KIT_CELL_GDS) $(R15_LANE)/final.gds \
		--allow-empty 'fake.*' --output $(R15_TOP)/final.gds,$(R15_TOP)/logs/gds.log)

# ---------------------------------------------------------------------------
# Lane swap
# Release 1.5's lane must stand in release 1.4's routed top: the same size
# and pins and the same power grid as release 1.2's lane, and no wire of the
# top on the lane's layers except at its pins. The check must fail on a
# moved pin and on a top wire across a lane.

LANE_SWAP_ARGS = --old-lef $(LANE)/views/rxfe_lane.lef --old-lane-def $(LANE)/final.def --new-lane-def $(R15_LANE)/final.def
LANE_SWAP_CASES := $(R15)/lane_swap_cases

.PHONY: check-lane-swap check-lane-swap-selftest
check-lane-swap: $(R15_LANE)/views/slow.stamp $(LANE)/views/slow.stamp $(R14_TOP)/eco.stamp
	$(CHECK_PYTHON) scripts/checks/lane_swap.py $(LANE_SWAP_ARGS) --new-lef $(R15_LANE)/views/rxfe_lane.lef --top-def $(R14_TOP)/final.def

check-lane-swap-selftest: $(R15_LANE)/views/slow.stamp $(LANE)/views/slow.stamp $(R14_TOP)/eco.stamp
	@mkdir -p $(LANE_SWAP_CASES)
	$(CHECK_PYTHON) tests/cases/lane_swap/make_cases.py --lef $(R15_LANE)/views/rxfe_lane.lef --top-def $(R14_TOP)/final.def \
		--output $(LANE_SWAP_CASES)
	@for case in moved_pin deep_wire; do \
		lef=$(R15_LANE)/views/rxfe_lane.lef; top=$(R14_TOP)/final.def; \
		[ $$case = moved_pin ] && lef=$(LANE_SWAP_CASES)/moved_pin.lef; \
		[ $$case = deep_wire ] && top=$(LANE_SWAP_CASES)/deep_wire.def; \
		status=0; $(CHECK_PYTHON) scripts/checks/lane_swap.py $(LANE_SWAP_ARGS) --new-lef $$lef --top-def $$top \
			> $(LANE_SWAP_CASES)/$$case.log 2>&1 || status=$$?; \
		message=$$([ $$case = moved_pin ] && echo '^FAIL size and pins' || echo '^FAIL top wires on M1 to M5 inside a lane'); \
		if [ $$status -ne 1 ] || ! grep -q "$$message" $(LANE_SWAP_CASES)/$$case.log; then \
			tail -n 5 $(LANE_SWAP_CASES)/$$case.log; echo "check-lane-swap-selftest: $$case did not fail on '$$message'"; exit 1; fi; \
		grep -m 1 "$$message" $(LANE_SWAP_CASES)/$$case.log; \
	done
	@echo "check-lane-swap-selftest: both bad inputs failed, as they must"

# ---------------------------------------------------------------------------
# Own checks on release 1.5
# The lane's and the RTL's checks run on release 1.5's lane and sources, and
# the top's on release 1.4's routed top with release 1.5's lane in it. They
# write to a folder of their own.
R15_CHECKS := $(R15)/checks
R15_LANE_VARS := CHECKS=$(R15_CHECKS) CELL_MODELS=$(CELL_MODELS) GATE_LIBS=$(GATE_LIBS) \
	LANE_PLACED_NETLIST=$(R15_LANE)/place.v LANE_FLOORPLAN_DEF=$(R15_LANE)/1_floorplan.def \
	LANE_CELLS_DEF=$(R15_LANE)/final.def LANE_FINAL_DEF=$(R15_LANE)/final.def LANE_FINAL_SPEF=$(R15_LANE)/final.spef \
	LANE_FINAL_NETLIST=$(R15_LANE)/final.v LANE_VIEW_LEF=$(R15_LANE)/views/rxfe_lane.lef \
	LANE_VIEW_LIB=$(R15_LANE)/views/rxfe_lane_slow.lib LANE_SIGNOFF_REPORT=$(BUILD)/signoff/rxfe_lane_r15/report.json
R15_TOP_VARS := $(R15_LANE_VARS) TOP_FINAL_DEF=$(R14_TOP)/final.def TOP_FINAL_SPEF=$(R14_TOP)/final.spef \
	TOP_FINAL_NETLIST=$(R14_TOP)/final.v TOP_CELLS_DEF=$(R14_TOP)/final.def TOP_PLACED_NETLIST=$(R14_TOP)/final.v \
	TOP_SIGNOFF_REPORT=$(BUILD)/signoff/rxfe_top_r15/report.json FLAT_FUNC_EXTRA_SDC=$(R14_SDC)

.PHONY: checks-r15 check-reset-r15 check-power-r15
checks-r15: check-cells $(GATE_LIBS)/stamp check-lane-swap check-reset-r15
	$(MAKE) --no-print-directory $(R15_TOP_VARS) check-scan-lane check-scan-top check-floorplan check-hold-slvt-lane \
		check-hold-slvt-top check-clock-top check-flat-timing check-flat-ir

# Control outputs after reset, on release 1.5's patched RTL and its lane's
# synthesized netlist
check-reset-r15: $(CELL_MODELS) r15-sources $(R15)/synth/rxfe_lane.stamp $(R15)/synth/rxfe_top.stamp
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level lane-r15-rtl --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources $(call json_files,designs/rxfe_lane_r15.json) --cells $(CELL_MODELS) \
		--work $(R15_CHECKS)/reset_unknowns/lane_rtl --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level lane-r15-netlist --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources $(R15)/synth/rxfe_lane.v --cells $(CELL_MODELS) \
		--work $(R15_CHECKS)/reset_unknowns/lane_netlist --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-r15-rtl --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(call json_files,designs/rxfe_top_r15.json) $(MACRO_MODELS) --cells $(CELL_MODELS) \
		--work $(R15_CHECKS)/reset_unknowns/top_rtl --simulator '$(CHECK_SIM)'
	$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-r15-netlist --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $(R15)/synth/rxfe_top.v $(R15)/synth/rxfe_lane.v $(MACRO_MODELS) \
		--cells $(CELL_MODELS) --work $(R15_CHECKS)/reset_unknowns/top_netlist --simulator '$(CHECK_SIM)'

# Idle against full-load power on release 1.5's netlists, with its patched
# RTL and bench
R15_TOP_BENCH := $(R15_SRC)/tb/rxfe_top_tb.sv
check-power-r15: $(CELL_MODELS) r15-sources
	$(CHECK_PYTHON) scripts/checks/idle_power.py --level top --bench-top rxfe_top_tb \
		--sources $(CELL_MODELS) $(MACRO_MODELS) $(R15_LANE)/final.v $(R14_TOP)/final.v $(R15_TOP_BENCH) \
		--plusargs '$(TOP_WORKLOAD)' --design rxfe_top --netlists $(R15_LANE)/final.v $(R14_TOP)/final.v \
		--libs $(MACRO_LIBS) --spef $(R14_TOP)/final.spef $(foreach index,0 1 2 3,u_lane$(index)=$(R15_LANE)/final.spef) \
		--window-sources $(CELL_MODELS) $(call json_files,designs/rxfe_top_r15.json) $(MACRO_MODELS) $(R15_TOP_BENCH) \
		--scope rxfe_top_tb/dut --work $(R15_CHECKS)/idle_power/top \
		--simulator '$(CHECK_SIM)' --activity-simulator '$(CHECK_SIM_ACTIVITY)' --timer '$(STA)'

# Floorplan and scan targets, chains included, on release 1.5's placed lane
.PHONY: check-layout-r15
check-layout-r15: $(R15_LANE)/4_place.stamp
	$(R15_LANE_ENV) LAYOUT_LEVEL=lane LAYOUT_DEF=$(R15_LANE)/place.def LAYOUT_SETTINGS=flow/lane/settings.tcl \
		$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|  |check_layout)'

# Flat timing of release 1.5 alone, every mode at both corners
.PHONY: check-flat-timing-r15
check-flat-timing-r15: $(GATE_LIBS)/stamp
	$(MAKE) --no-print-directory $(R15_TOP_VARS) check-flat-timing
