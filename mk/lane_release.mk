# Lane releases
# From release 1.5 on, a release changes the lane only. It applies its
# patches after the earlier releases' to a copy of its own under
# $(BUILD)/rNN, runs the lane's flow on it with release 1.2's core and pins,
# and places the new lane in release 1.4's routed top.
# $(eval $(call lane_release,NN)) defines the targets of release NN (15 for
# release 1.5), once RNN_PATCHES and RNN_LANE_SETTINGS are set.

define lane_release
R$(1) := $$(BUILD)/r$(1)
R$(1)_SRC := $$(R$(1))/src

.PHONY: r$(1)-sources

# Patched copies of the RTL, bench and model
r$(1)-sources: $$(R$(1))/sources.stamp
$$(R$(1))/sources.stamp: FORCE
	$$(call stage,r$(1)-sources,$$@,scripts/eco_sources.sh $$(R$(1)_PATCHES) $$(ECO_SOURCE_FILES),$$(R$(1)_SRC)/rtl/lane/adc_fifo.v,\
		bash scripts/eco_sources.sh $$(R$(1)_SRC) $$(R$(1)_PATCHES),$$(R$(1))/logs/sources.log)

# ---------------------------------------------------------------------------
# Lane of the release
# A new run of the lane's flow on the patched RTL, with release 1.2's core
# and pins (flow/lane$(1)/settings.tcl), in a folder of its own. Release 1.2's
# lane stays built under $$(LANE), because the top's layout comes from it.

R$(1)_LANE := $$(R$(1))/lane
R$(1)_LANE_RTL = $$(call json_files,designs/rxfe_lane_r$(1).json)
R$(1)_LANE_ENV := LANE_RELEASE_SETTINGS=flow/lane$(1)/settings.tcl

.PHONY: synth-lane$(1) floorplan-lane$(1) place-lane$(1) route-lane$(1) eco-lane$(1) gds-lane$(1) views-lane$(1)

synth-lane$(1): $$(R$(1))/synth/rxfe_lane.stamp
$$(R$(1))/synth/rxfe_lane.stamp: $$(R$(1))/sources.stamp FORCE
	$$(call stage,synth-lane$(1),$$@,tools/synth.tcl flow/common/kit.tcl $$(R$(1)_LANE_RTL) $$(LANE_SDC),$$(R$(1))/synth/rxfe_lane.v,\
		SYNTH_PARAMS="$$(LANE_PARAMS)" $$(SYNTH) rxfe_lane $$(R$(1))/synth/rxfe_lane.v $$(LANE_SDC) $$(R$(1)_LANE_RTL),$$(R$(1))/synth/rxfe_lane.log)

floorplan-lane$(1): $$(R$(1)_LANE)/1_floorplan.stamp
$$(R$(1)_LANE)/1_floorplan.stamp: $$(R$(1))/synth/rxfe_lane.stamp $$(LANE)/1_floorplan.stamp FORCE
	$$(call stage,floorplan-lane$(1),$$@,flow/lane/1_floorplan.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$(R$(1))/synth/rxfe_lane.v,$$(R$(1)_LANE)/1_floorplan.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/1_floorplan.tcl,$$(R$(1)_LANE)/logs/1_floorplan.log)

$$(R$(1)_LANE)/2_pdn.stamp: $$(R$(1)_LANE)/1_floorplan.stamp FORCE
	$$(call stage,pdn-lane$(1),$$@,flow/lane/2_pdn.tcl $$(R$(1)_LANE_SETTINGS) $$<,$$(R$(1)_LANE)/2_pdn.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/2_pdn.tcl,$$(R$(1)_LANE)/logs/2_pdn.log)

$$(R$(1)_LANE)/3_scan.stamp: $$(R$(1)_LANE)/2_pdn.stamp FORCE
	$$(call stage,scan-lane$(1),$$@,flow/lane/3_scan.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$<,$$(R$(1)_LANE)/3_scan.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/3_scan.tcl,$$(R$(1)_LANE)/logs/3_scan.log)

place-lane$(1): $$(R$(1)_LANE)/4_place.stamp
$$(R$(1)_LANE)/4_place.stamp: $$(R$(1)_LANE)/3_scan.stamp FORCE
	$$(call stage,place-lane$(1),$$@,flow/lane/4_place.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$<,$$(R$(1)_LANE)/4_place.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/4_place.tcl,$$(R$(1)_LANE)/logs/4_place.log)

$$(R$(1)_LANE)/5_cts.stamp: $$(R$(1)_LANE)/4_place.stamp FORCE
	$$(call stage,cts-lane$(1),$$@,flow/lane/5_cts.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$<,$$(R$(1)_LANE)/5_cts.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/5_cts.tcl,$$(R$(1)_LANE)/logs/5_cts.log)

# Keep-outs where release 1.4's top drops vias into its lanes
$$(R$(1))/lane_keepouts.stamp: $$(R14_TOP)/eco.stamp $$(LANE)/8_eco.stamp FORCE
	$$(call stage,lane$(1)-keepouts,$$@,scripts/lane_keepouts.py $$(R14_TOP)/final.def $$(LANE)/final.def,$$(R$(1))/lane_keepouts.tcl,\
		$$(PYTHON) scripts/lane_keepouts.py --top-def $$(R14_TOP)/final.def --lane-def $$(LANE)/final.def \
		--output $$(R$(1))/lane_keepouts.tcl,$$(R$(1))/logs/lane_keepouts.log)

route-lane$(1): $$(R$(1)_LANE)/6_route.stamp
$$(R$(1)_LANE)/6_route.stamp: $$(R$(1)_LANE)/5_cts.stamp $$(R$(1))/lane_keepouts.stamp FORCE
	$$(call stage,route-lane$(1),$$@,flow/lane/6_route.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$< $$(R$(1))/lane_keepouts.tcl,$$(R$(1)_LANE)/6_route.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR_ROUTE) -exit flow/lane/6_route.tcl,$$(R$(1)_LANE)/logs/6_route.log)

$$(R$(1)_LANE)/7_finish.stamp: $$(R$(1)_LANE)/6_route.stamp FORCE
	$$(call stage,finish-lane$(1),$$@,flow/lane/7_finish.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$<,$$(R$(1)_LANE)/7_finish.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/7_finish.tcl,$$(R$(1)_LANE)/logs/7_finish.log)

eco-lane$(1): $$(R$(1)_LANE)/8_eco.stamp
$$(R$(1)_LANE)/8_eco.stamp: $$(R$(1)_LANE)/7_finish.stamp FORCE
	$$(call stage,eco-lane$(1),$$@,flow/lane/8_eco.tcl flow/common/eco.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$<,$$(R$(1)_LANE)/8_eco.odb,\
		$$(R$(1)_LANE_ENV) $$(PNR_ROUTE) -exit flow/lane/8_eco.tcl,$$(R$(1)_LANE)/logs/8_eco.log)

gds-lane$(1): $$(R$(1)_LANE)/final_gds.stamp
$$(R$(1)_LANE)/final_gds.stamp: $$(R$(1)_LANE)/8_eco.stamp FORCE
	$$(call stage,gds-lane$(1),$$@,flow/common/gds_merge.py $$<,$$(R$(1)_LANE)/final.gds,\
		$$(PYTHON) flow/common/gds_merge.py --def $$(R$(1)_LANE)/final.def --tech $$(KIT_LYT) --tech-lef $$(KIT_TECH_LEF) \
		--lef $$(KIT_CELL_LEFS) --gds $$(KIT_CELL_GDS) --output $$(R$(1)_LANE)/final.gds,$$(R$(1)_LANE)/logs/gds.log)

# One session for each corner, from the routed database, as for the lane
views-lane$(1): $$(foreach corner,$$(LANE_CORNERS),$$(R$(1)_LANE)/views/$$(corner).stamp) \
	$$(foreach corner,$$(LANE_SHIFT_CORNERS),$$(R$(1)_LANE)/views/shift_$$(corner).stamp)
$$(R$(1)_LANE)/views/%.stamp: $$(R$(1)_LANE)/8_eco.stamp FORCE
	$$(call stage,views-lane$(1) $$*,$$@,flow/lane/5_views.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SDC) $$<,$$(R$(1)_LANE)/views/rxfe_lane_$$*.lib,\
		VIEW_CORNER=$$* VIEW_SOURCE=$$(R$(1)_LANE)/8_eco.odb VIEW_STAGE=routed \
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/5_views.tcl,$$(R$(1)_LANE)/logs/5_views_$$*.log)
$$(R$(1)_LANE)/views/shift_%.stamp: $$(R$(1)_LANE)/8_eco.stamp FORCE
	$$(call stage,views-lane$(1) shift $$*,$$@,flow/lane/5_views.tcl $$(R$(1)_LANE_SETTINGS) $$(LANE_SHIFT_SDC) $$<,$$(R$(1)_LANE)/views/rxfe_lane_shift_$$*.lib,\
		VIEW_MODE=shift VIEW_CORNER=$$* VIEW_SOURCE=$$(R$(1)_LANE)/8_eco.odb VIEW_STAGE=routed \
		$$(R$(1)_LANE_ENV) $$(PNR) -exit flow/lane/5_views.tcl,$$(R$(1)_LANE)/logs/5_views_shift_$$*.log)

# ---------------------------------------------------------------------------
# Top of the release
# The top's own logic is release 1.4's, so its routed layout is release
# 1.4's, with the release's lane in its four places. The patched top is
# synthesized only so that equivalence can compare the layout with it.

R$(1)_TOP := $$(R$(1))/top
R$(1)_RTL = $$(filter-out $$(R$(1)_SRC)/rtl/lane/%,$$(call json_files,designs/rxfe_top_r$(1).json)) $$(R$(1)_SRC)/rtl/lane/rxfe_lane.v
R$(1)_TOP_MACRO_LIBS := $$(filter-out $$(LANE)/%,$$(TOP_MACRO_LIBS)) $$(R$(1)_LANE)/views/rxfe_lane_slow.lib
R$(1)_TOP_MACRO_LEFS := $$(filter-out $$(TOP_LANE_VIEWS)/%,$$(TOP_MACRO_LEFS)) $$(R$(1)_LANE)/views/rxfe_lane.lef

.PHONY: synth-r$(1) r$(1)-gds

synth-r$(1): $$(R$(1))/synth/rxfe_top.stamp
$$(R$(1))/synth/rxfe_top.stamp: $$(R$(1))/sources.stamp $$(R$(1)_LANE)/views/slow.stamp FORCE
	$$(call stage,synth-r$(1),$$@,tools/synth.tcl flow/common/kit.tcl $$(R$(1)_RTL) $$(TOP_SDC) $$(R$(1)_TOP_MACRO_LIBS),$$(R$(1))/synth/rxfe_top.v,\
		SYNTH_USE='$$(R14_SYNTH_USE)' SYNTH_BLACKBOX=rxfe_lane SYNTH_MACRO_LIBS="$$(R$(1)_TOP_MACRO_LIBS)" \
		$$(SYNTH) rxfe_top $$(R$(1))/synth/rxfe_top.v $$(TOP_SDC) $$(R$(1)_RTL),$$(R$(1))/synth/rxfe_top.log)

# GDS of release 1.4's routed top with the release's lane
r$(1)-gds: $$(R$(1)_TOP)/final_gds.stamp
$$(R$(1)_TOP)/final_gds.stamp: $$(R14_TOP)/eco.stamp $$(R$(1)_LANE)/final_gds.stamp FORCE
	$$(call stage,r$(1)-gds,$$@,flow/common/gds_merge.py $$(R14_TOP)/eco.stamp $$(R$(1)_LANE)/final.gds,$$(R$(1)_TOP)/final.gds,\
		$$(PYTHON) flow/common/gds_merge.py --def $$(R14_TOP)/final.def --tech $$(KIT_LYT) --tech-lef $$(KIT_TECH_LEF) \
		--lef $$(KIT_CELL_LEFS) $$(R$(1)_TOP_MACRO_LEFS) --gds $$(KIT_CELL_GDS) $$(R$(1)_LANE)/final.gds \
		--allow-empty 'fake.*' --output $$(R$(1)_TOP)/final.gds,$$(R$(1)_TOP)/logs/gds.log)

# ---------------------------------------------------------------------------
# Lane swap
# The release's lane must stand in release 1.4's routed top: the same size
# and pins and the same power grid as release 1.2's lane, and no wire of the
# top on the lane's layers except at its pins. The check must fail on a
# moved pin and on a top wire across a lane.

R$(1)_LANE_SWAP_ARGS = --old-lef $$(LANE)/views/rxfe_lane.lef --old-lane-def $$(LANE)/final.def --new-lane-def $$(R$(1)_LANE)/final.def
R$(1)_LANE_SWAP_CASES := $$(R$(1))/lane_swap_cases

.PHONY: check-lane-swap-r$(1) check-lane-swap-r$(1)-selftest
check-lane-swap-r$(1): $$(R$(1)_LANE)/views/slow.stamp $$(LANE)/views/slow.stamp $$(R14_TOP)/eco.stamp
	$$(CHECK_PYTHON) scripts/checks/lane_swap.py $$(R$(1)_LANE_SWAP_ARGS) --new-lef $$(R$(1)_LANE)/views/rxfe_lane.lef --top-def $$(R14_TOP)/final.def

check-lane-swap-r$(1)-selftest: $$(R$(1)_LANE)/views/slow.stamp $$(LANE)/views/slow.stamp $$(R14_TOP)/eco.stamp
	@mkdir -p $$(R$(1)_LANE_SWAP_CASES)
	$$(CHECK_PYTHON) tests/cases/lane_swap/make_cases.py --lef $$(R$(1)_LANE)/views/rxfe_lane.lef --top-def $$(R14_TOP)/final.def \
		--output $$(R$(1)_LANE_SWAP_CASES)
	@for case in moved_pin deep_wire; do \
		lef=$$(R$(1)_LANE)/views/rxfe_lane.lef; top=$$(R14_TOP)/final.def; \
		[ $$$$case = moved_pin ] && lef=$$(R$(1)_LANE_SWAP_CASES)/moved_pin.lef; \
		[ $$$$case = deep_wire ] && top=$$(R$(1)_LANE_SWAP_CASES)/deep_wire.def; \
		status=0; $$(CHECK_PYTHON) scripts/checks/lane_swap.py $$(R$(1)_LANE_SWAP_ARGS) --new-lef $$$$lef --top-def $$$$top \
			> $$(R$(1)_LANE_SWAP_CASES)/$$$$case.log 2>&1 || status=$$$$?; \
		message=$$$$([ $$$$case = moved_pin ] && echo '^FAIL size and pins' || echo '^FAIL top wires on M1 to M5 inside a lane'); \
		if [ $$$$status -ne 1 ] || ! grep -q "$$$$message" $$(R$(1)_LANE_SWAP_CASES)/$$$$case.log; then \
			tail -n 5 $$(R$(1)_LANE_SWAP_CASES)/$$$$case.log; echo "check-lane-swap-r$(1)-selftest: $$$$case did not fail on '$$$$message'"; exit 1; fi; \
		grep -m 1 "$$$$message" $$(R$(1)_LANE_SWAP_CASES)/$$$$case.log; \
	done
	@echo "check-lane-swap-r$(1)-selftest: both bad inputs failed, as they must"

# ---------------------------------------------------------------------------
# Own checks on the release
# The lane's and the RTL's checks run on the release's lane and sources, and
# the top's on release 1.4's routed top with the release's lane in it. They
# write to a folder of their own.
R$(1)_CHECKS := $$(R$(1))/checks
R$(1)_LANE_VARS := CHECKS=$$(R$(1)_CHECKS) CELL_MODELS=$$(CELL_MODELS) GATE_LIBS=$$(GATE_LIBS) \
	LANE_PLACED_NETLIST=$$(R$(1)_LANE)/place.v LANE_FLOORPLAN_DEF=$$(R$(1)_LANE)/1_floorplan.def \
	LANE_CELLS_DEF=$$(R$(1)_LANE)/final.def LANE_FINAL_DEF=$$(R$(1)_LANE)/final.def LANE_FINAL_SPEF=$$(R$(1)_LANE)/final.spef \
	LANE_FINAL_NETLIST=$$(R$(1)_LANE)/final.v LANE_VIEW_LEF=$$(R$(1)_LANE)/views/rxfe_lane.lef \
	LANE_VIEW_LIB=$$(R$(1)_LANE)/views/rxfe_lane_slow.lib LANE_SIGNOFF_REPORT=$$(BUILD)/signoff/rxfe_lane_r$(1)/report.json
R$(1)_TOP_VARS := $$(R$(1)_LANE_VARS) TOP_FINAL_DEF=$$(R14_TOP)/final.def TOP_FINAL_SPEF=$$(R14_TOP)/final.spef \
	TOP_FINAL_NETLIST=$$(R14_TOP)/final.v TOP_CELLS_DEF=$$(R14_TOP)/final.def TOP_PLACED_NETLIST=$$(R14_TOP)/final.v \
	TOP_SIGNOFF_REPORT=$$(BUILD)/signoff/rxfe_top_r$(1)/report.json FLAT_FUNC_EXTRA_SDC=$$(R14_SDC)

.PHONY: checks-r$(1) check-reset-r$(1) check-power-r$(1)
checks-r$(1): check-cells $$(GATE_LIBS)/stamp check-lane-swap-r$(1) check-reset-r$(1)
	$$(MAKE) --no-print-directory $$(R$(1)_TOP_VARS) check-scan-lane check-scan-top check-floorplan check-hold-slvt-lane \
		check-hold-slvt-top check-clock-top check-flat-timing check-flat-ir

# Control outputs after reset, on the release's patched RTL and its lane's
# synthesized netlist
check-reset-r$(1): $$(CELL_MODELS) r$(1)-sources $$(R$(1))/synth/rxfe_lane.stamp $$(R$(1))/synth/rxfe_top.stamp
	$$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level lane-r$(1)-rtl --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources $$(call json_files,designs/rxfe_lane_r$(1).json) --cells $$(CELL_MODELS) \
		--work $$(R$(1)_CHECKS)/reset_unknowns/lane_rtl --simulator '$$(CHECK_SIM)'
	$$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level lane-r$(1)-netlist --bench scripts/checks/reset_lane_bench.sv \
		--top reset_lane_bench --sources $$(R$(1))/synth/rxfe_lane.v --cells $$(CELL_MODELS) \
		--work $$(R$(1)_CHECKS)/reset_unknowns/lane_netlist --simulator '$$(CHECK_SIM)'
	$$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-r$(1)-rtl --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $$(call json_files,designs/rxfe_top_r$(1).json) $$(MACRO_MODELS) --cells $$(CELL_MODELS) \
		--work $$(R$(1)_CHECKS)/reset_unknowns/top_rtl --simulator '$$(CHECK_SIM)'
	$$(CHECK_PYTHON) scripts/checks/reset_unknowns.py --level top-r$(1)-netlist --bench scripts/checks/reset_top_bench.sv \
		--top reset_top_bench --sources $$(R$(1))/synth/rxfe_top.v $$(R$(1))/synth/rxfe_lane.v $$(MACRO_MODELS) \
		--cells $$(CELL_MODELS) --work $$(R$(1)_CHECKS)/reset_unknowns/top_netlist --simulator '$$(CHECK_SIM)'

# Idle against full-load power on the release's netlists, with its patched
# RTL and bench
R$(1)_TOP_BENCH := $$(R$(1)_SRC)/tb/rxfe_top_tb.sv
check-power-r$(1): $$(CELL_MODELS) r$(1)-sources
	$$(CHECK_PYTHON) scripts/checks/idle_power.py --level top --bench-top rxfe_top_tb \
		--sources $$(CELL_MODELS) $$(MACRO_MODELS) $$(R$(1)_LANE)/final.v $$(R14_TOP)/final.v $$(R$(1)_TOP_BENCH) \
		--plusargs '$$(TOP_WORKLOAD)' --design rxfe_top --netlists $$(R$(1)_LANE)/final.v $$(R14_TOP)/final.v \
		--libs $$(MACRO_LIBS) --spef $$(R14_TOP)/final.spef $$(foreach index,0 1 2 3,u_lane$$(index)=$$(R$(1)_LANE)/final.spef) \
		--window-sources $$(CELL_MODELS) $$(call json_files,designs/rxfe_top_r$(1).json) $$(MACRO_MODELS) $$(R$(1)_TOP_BENCH) \
		--scope rxfe_top_tb/dut --work $$(R$(1)_CHECKS)/idle_power/top \
		--simulator '$$(CHECK_SIM)' --activity-simulator '$$(CHECK_SIM_ACTIVITY)' --timer '$$(STA)'

# Floorplan and scan targets, chains included, on the release's placed lane
.PHONY: check-layout-r$(1)
check-layout-r$(1): $$(R$(1)_LANE)/4_place.stamp
	$$(R$(1)_LANE_ENV) LAYOUT_LEVEL=lane LAYOUT_DEF=$$(R$(1)_LANE)/place.def LAYOUT_SETTINGS=flow/lane/settings.tcl \
		$$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|  |check_layout)'

# Flat timing of the release alone, every mode at both corners
.PHONY: check-flat-timing-r$(1)
check-flat-timing-r$(1): $$(GATE_LIBS)/stamp
	$$(MAKE) --no-print-directory $$(R$(1)_TOP_VARS) check-flat-timing
endef
