# Release 1.4: no forced output returns after a short reset, as a second
# functional ECO, on release 1.3's routed top. Release 1.3's patches, copy,
# synthesis and layout stay as they are; release 1.4 applies its own patches
# after them to a copy of its own and builds under $(R14).

R14 := $(BUILD)/eco14
R14_SRC := $(R14)/src
R14_TOP := $(R14)/top
R14_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) eco/rtl_1.4.patch $(wildcard eco/bench_1.4.patch)

.PHONY: eco14-sources synth-eco14

# Patched copies of the RTL, bench and model
eco14-sources: $(R14)/sources.stamp
$(R14)/sources.stamp: FORCE
	$(call stage,eco14-sources,$@,scripts/eco_sources.sh $(R14_PATCHES) $(ECO_SOURCE_FILES),$(R14_SRC)/rtl/top/clk_rst.v,\
		bash scripts/eco_sources.sh $(R14_SRC) $(R14_PATCHES),$(R14)/logs/sources.log)

# Synthesis of the patched top, for equivalence and the crossing check
# The force chains are asynchronous-assert, synchronous-release flops, so
# this synthesis may map to the kit's asynchronous-reset flop.
R14_RTL := $(filter-out $(R14_SRC)/rtl/lane/%,$(call json_files,designs/rxfe_top_eco14.json)) $(R14_SRC)/rtl/lane/rxfe_lane.v
R14_SYNTH_USE := DFFASRHQNx1_*
synth-eco14: $(R14)/synth/rxfe_top.stamp
$(R14)/synth/rxfe_top.stamp: $(R14)/sources.stamp $(LANE)/views/slow.stamp FORCE
	$(call stage,synth-eco14,$@,tools/synth.tcl flow/common/kit.tcl $(R14_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS),$(R14)/synth/rxfe_top.v,\
		SYNTH_USE='$(R14_SYNTH_USE)' SYNTH_BLACKBOX=rxfe_lane SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
		$(SYNTH) rxfe_top $(R14)/synth/rxfe_top.v $(TOP_SDC) $(R14_RTL),$(R14)/synth/rxfe_top.log)

# Crossing check on the patched synthesis, before the ECO stage
# The check reads a design database, so the netlist is written out unplaced.
# The shift mode's crossings are judged on the layout, whose chains
# synthesis does not have.
.PHONY: crossings-eco14-synth
crossings-eco14-synth: $(R14)/synth/rxfe_top.stamp
	NETLIST_IN=$(R14)/synth/rxfe_top.v NETLIST_DEF=$(R14)/synth/rxfe_top.def LANE_VIEWS=$(LANE)/views \
		$(OPENROAD) -exit flow/eco14/netlist_def.tcl > $(R14)/synth/netlist_def.log 2>&1 || { tail -n 5 $(R14)/synth/netlist_def.log; exit 1; }
	signoff run signoff/rxfe_top_eco14.toml --only crossings -D layout_def=$(R14)/synth/rxfe_top.def \
		--out $(R14)/crossings_synth > $(R14)/crossings_synth.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) +crossings|reset/|unlisted/' $(R14)/crossings_synth.log
	@$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["crossings"]["items"]; \
		bad = [i["name"] for i in items if i["status"] != "pass" and i["name"] != "unlisted/shift"]; \
		names = [i["name"] for i in items]; \
		missing = [n for n in ("reset/core_rst_n", "reset/cfg_rst_n", "unlisted/func") if n not in names]; \
		print("crossings-eco14-synth: failed items", bad, "missing", missing) if bad or missing else print("crossings-eco14-synth: every func item passes"); \
		sys.exit(1 if bad or missing else 0)' $(R14)/crossings_synth/report.json

# ECO stage on release 1.3's routed top
# The edit step adds the force chains and gates by hand at the start cells
# that they serve, with every start cell locked, and drops the changed nets'
# wires. Release 1.3's route, splice and finish steps then route those nets
# alone with every other wire held, fill, time and write the ECO's own
# database and views under $(R14_TOP).
R14_SDC := constraints/rxfe_top_eco14.func.sdc
R14_ENV := ECO_DIR=$(R14_TOP) ECO_CONE=$(R14_TOP)/registers.tcl ECO_SDC=$(R14_SDC)
R14_STEPS = mkdir -p $(R14_TOP)/reports \
	&& ECO_START=$(ECO_TOP)/eco.odb ECO_START_SDC=$(ECO_SDC) $(R14_ENV) $(TOP_ENV) $(PNR) -exit flow/eco14/force.tcl \
	&& $(PYTHON) flow/eco/held_wires.py hold --def $(R14_TOP)/eco_placed.def --route-nets $(R14_TOP)/route_nets.txt \
		--new-cells $(R14_TOP)/new_cells.txt --lef $(KIT_TECH_LEF) $(ECO_CONE_LEFS) \
		--route-out $(R14_TOP)/route_all.txt --output $(R14_TOP)/eco_held.def \
	&& ROUTE_DEF=$(R14_TOP)/eco_held.def ROUTED_DEF=$(R14_TOP)/eco_held_routed.def $(R14_ENV) $(TOP_ENV) \
		$(PNR_ROUTE) -exit flow/eco/route.tcl \
	&& $(PYTHON) flow/eco/held_wires.py splice --def $(R14_TOP)/eco_placed.def --route-nets $(R14_TOP)/route_all.txt \
		--routed $(R14_TOP)/eco_held_routed.def --output $(R14_TOP)/eco_routed.def \
	&& FINISH_DEF=$(R14_TOP)/eco_routed.def $(R14_ENV) $(TOP_ENV) $(PNR) -exit flow/eco/finish.tcl

.PHONY: force-eco force-gds
force-eco: $(R14_TOP)/eco.stamp
$(R14_TOP)/eco.stamp: $(ECO_TOP)/eco.stamp FORCE
	$(call stage,force-eco,$@,flow/eco14/force.tcl $(wildcard flow/eco/*) flow/common/eco.tcl flow/common/scan.tcl $(ECO_SDC) $(R14_SDC) \
		$(TOP_ROUTE_INPUTS) $(ECO_TOP)/eco.stamp,$(R14_TOP)/final.def,\
		( $(R14_STEPS) ),$(R14_TOP)/logs/eco.log)

# GDS of the ECO's layout
force-gds: $(R14_TOP)/final_gds.stamp
$(R14_TOP)/final_gds.stamp: $(R14_TOP)/eco.stamp $(LANE)/final_gds.stamp FORCE
	$(call stage,force-gds,$@,flow/common/gds_merge.py $(R14_TOP)/eco.stamp $(LANE)/final.gds,$(R14_TOP)/final.gds,\
		$(PYTHON) flow/common/gds_merge.py --def $(R14_TOP)/final.def --tech $(KIT_LYT) --tech-lef $(KIT_TECH_LEF) \
		--lef $(KIT_CELL_LEFS) $(TOP_MACRO_LEFS) --gds $(KIT_CELL_GDS) $(LANE)/final.gds \
		--allow-empty 'fake.*' --output $(R14_TOP)/final.gds,$(R14_TOP)/logs/gds.log)

# Own checks on the ECO's layout
# The same checks as release 1.3's, pointed at release 1.4's database and
# written to a folder of its own, and the idle power, which release 1.3 did
# not run again. The force-chain flops are reset-only flops with no scan
# input, so the scan checks do not count them.
R14_CHECKS := $(R14)/checks
R14_CHECK_VARS := CHECKS=$(R14_CHECKS) CELL_MODELS=$(CELL_MODELS) GATE_LIBS=$(GATE_LIBS) \
	TOP_FINAL_DEF=$(R14_TOP)/final.def TOP_FINAL_SPEF=$(R14_TOP)/final.spef TOP_FINAL_NETLIST=$(R14_TOP)/final.v \
	TOP_CELLS_DEF=$(R14_TOP)/final.def TOP_PLACED_NETLIST=$(R14_TOP)/final.v \
	TOP_SIGNOFF_REPORT=$(BUILD)/signoff/rxfe_top_eco14/report.json FLAT_FUNC_EXTRA_SDC=$(R14_SDC)

.PHONY: checks-eco14 check-layout-eco14 check-power-eco14
checks-eco14: check-cells $(GATE_LIBS)/stamp check-layout-eco14
	$(MAKE) --no-print-directory $(R14_CHECK_VARS) check-scan-top check-hold-slvt-top check-clock-top check-flat-timing check-flat-ir

# Floorplan and scan targets, chains included, on the ECO's layout
check-layout-eco14: $(R14_TOP)/eco.stamp
	LAYOUT_ROUTED=1 LAYOUT_LEVEL=top LAYOUT_DEF=$(R14_TOP)/final.def LAYOUT_SETTINGS=flow/top/settings.tcl LANE_VIEWS=$(TOP_LANE_VIEWS) \
		$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|SKIP|  |check_layout)'

# Idle against full-load power on the ECO's netlists, with release 1.4's
# patched RTL and bench
R14_BENCH := $(R14_SRC)/tb/rxfe_top_tb.sv
check-power-eco14: $(CELL_MODELS) eco14-sources
	$(CHECK_PYTHON) scripts/checks/idle_power.py --level top --bench-top rxfe_top_tb \
		--sources $(CELL_MODELS) $(MACRO_MODELS) $(LANE_FINAL_NETLIST) $(R14_TOP)/final.v $(R14_BENCH) \
		--plusargs '$(TOP_WORKLOAD)' --design rxfe_top --netlists $(LANE_FINAL_NETLIST) $(R14_TOP)/final.v \
		--libs $(MACRO_LIBS) --spef $(R14_TOP)/final.spef $(foreach index,0 1 2 3,u_lane$(index)=$(LANE_FINAL_SPEF)) \
		--window-sources $(CELL_MODELS) $(call json_files,designs/rxfe_top_eco14.json) $(MACRO_MODELS) $(R14_BENCH) \
		--scope rxfe_top_tb/dut --work $(R14_CHECKS)/idle_power/top \
		--simulator '$(CHECK_SIM)' --activity-simulator '$(CHECK_SIM_ACTIVITY)' --timer '$(STA)'
