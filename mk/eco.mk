# Release 1.3: unmapped register accesses answer SLVERR, as a functional ECO
# on release 1.2's routed top. Release 1.2's sources and stages stay as they
# are; the patched copies, their synthesis and the ECO's layout live under
# $(ECO).

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/top
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch eco/model.patch)
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*/*.v tb/*.sv tb/cells/* model/*.py))

.PHONY: eco-sources synth-eco

# Patched copies of the RTL, bench and model
eco-sources: $(ECO)/sources.stamp
$(ECO)/sources.stamp: FORCE
	$(call stage,eco-sources,$@,scripts/eco_sources.sh $(ECO_PATCHES) $(ECO_SOURCE_FILES),$(ECO_SRC)/rtl/top/axil_regs.v,\
		bash scripts/eco_sources.sh $(ECO_SRC) $(ECO_PATCHES),$(ECO)/logs/sources.log)

# Synthesis of the patched top, for the changed cones and for equivalence
# It hashes the patched RTL itself, so that a change to the bench or model
# patch leaves the synthesis and the ECO's layout as they are.
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
synth-eco: $(ECO)/synth/rxfe_top.stamp
$(ECO)/synth/rxfe_top.stamp: $(ECO)/sources.stamp $(LANE)/views/slow.stamp FORCE
	$(call stage,synth-eco,$@,tools/synth.tcl flow/common/kit.tcl $(ECO_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS),$(ECO)/synth/rxfe_top.v,\
		SYNTH_BLACKBOX=rxfe_lane SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTH) rxfe_top $(ECO)/synth/rxfe_top.v $(TOP_SDC) $(ECO_RTL),$(ECO)/synth/rxfe_top.log)

# ECO stage on release 1.2's routed top
# The changed cones come from the patched synthesis. The edit step reads the
# start database, adds the cones, the port buffers and the stitch, and drops
# the wires of the changed nets. The route step routes those nets alone, with
# every other wire held as a special net, and their routes are spliced into
# the edited design, which the finish step fills, times and writes as the
# ECO's own database and views under $(ECO_TOP).
ECO_SDC := constraints/rxfe_top_eco.func.sdc
ECO_CONE_LEFS := $(KIT_CELL_LEFS) $(TOP_MACRO_LEFS)
ECO_ENV := ECO_DIR=$(ECO_TOP) ECO_CONE=$(ECO_TOP)/cone.tcl ECO_SDC=$(ECO_SDC)
ECO_STEPS = mkdir -p $(ECO_TOP)/reports \
	&& $(PYTHON) flow/eco/cone.py --netlist $(ECO)/synth/rxfe_top.v --start $(TOP)/final.v --top rxfe_top \
		--lef $(ECO_CONE_LEFS) --registers 'u_axil_regs.slverr_q*' --output $(ECO_TOP)/cone.tcl \
	&& ECO_START=$(TOP)/7_eco.odb $(ECO_ENV) $(TOP_ENV) $(PNR) -exit flow/eco/slverr.tcl \
	&& $(PYTHON) flow/eco/held_wires.py hold --def $(ECO_TOP)/eco_placed.def --route-nets $(ECO_TOP)/route_nets.txt \
		--new-cells $(ECO_TOP)/new_cells.txt --lef $(KIT_TECH_LEF) $(ECO_CONE_LEFS) \
		--route-out $(ECO_TOP)/route_all.txt --output $(ECO_TOP)/eco_held.def \
	&& ROUTE_DEF=$(ECO_TOP)/eco_held.def ROUTED_DEF=$(ECO_TOP)/eco_held_routed.def $(ECO_ENV) $(TOP_ENV) \
		$(PNR_ROUTE) -exit flow/eco/route.tcl \
	&& $(PYTHON) flow/eco/held_wires.py splice --def $(ECO_TOP)/eco_placed.def --route-nets $(ECO_TOP)/route_all.txt \
		--routed $(ECO_TOP)/eco_held_routed.def --output $(ECO_TOP)/eco_routed.def \
	&& FINISH_DEF=$(ECO_TOP)/eco_routed.def $(ECO_ENV) $(TOP_ENV) $(PNR) -exit flow/eco/finish.tcl

.PHONY: slverr-eco slverr-gds
slverr-eco: $(ECO_TOP)/eco.stamp
$(ECO_TOP)/eco.stamp: $(TOP)/7_eco.stamp $(ECO)/synth/rxfe_top.stamp FORCE
	$(call stage,slverr-eco,$@,$(wildcard flow/eco/*) flow/common/eco.tcl flow/common/scan.tcl $(ECO_SDC) \
		$(TOP_ROUTE_INPUTS) $(TOP)/7_eco.stamp $(ECO)/synth/rxfe_top.stamp,$(ECO_TOP)/final.def,\
		( $(ECO_STEPS) ),$(ECO_TOP)/logs/eco.log)

# GDS and picture of the ECO's layout
slverr-gds: $(ECO_TOP)/final_gds.stamp
$(ECO_TOP)/final_gds.stamp: $(ECO_TOP)/eco.stamp $(LANE)/final_gds.stamp FORCE
	$(call stage,slverr-gds,$@,flow/common/gds_merge.py $(ECO_TOP)/eco.stamp $(LANE)/final.gds,$(ECO_TOP)/final.gds,\
		$(PYTHON) flow/common/gds_merge.py --def $(ECO_TOP)/final.def --tech $(KIT_LYT) --tech-lef $(KIT_TECH_LEF) \
		--lef $(KIT_CELL_LEFS) $(TOP_MACRO_LEFS) --gds $(KIT_CELL_GDS) $(LANE)/final.gds \
		--allow-empty 'fake.*' --output $(ECO_TOP)/final.gds,$(ECO_TOP)/logs/gds.log)

# Own checks on the ECO's layout
# The same checks as the release's top, pointed at the ECO's database and
# written to a folder of their own: scan shift through every chain, hold
# buffers and SLVT, clock insertion and skew, flat timing in every mode with
# the ECO's constraints, the floorplan and scan targets, and the IR sum from
# the ECO's sign-off run.
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_VARS := CHECKS=$(ECO_CHECKS) CELL_MODELS=$(CELL_MODELS) GATE_LIBS=$(GATE_LIBS) \
	TOP_FINAL_DEF=$(ECO_TOP)/final.def TOP_FINAL_SPEF=$(ECO_TOP)/final.spef TOP_FINAL_NETLIST=$(ECO_TOP)/final.v \
	TOP_CELLS_DEF=$(ECO_TOP)/final.def TOP_PLACED_NETLIST=$(ECO_TOP)/final.v \
	TOP_SIGNOFF_REPORT=$(BUILD)/signoff/rxfe_top_eco/report.json FLAT_FUNC_EXTRA_SDC=$(ECO_SDC)

.PHONY: checks-eco check-layout-eco
checks-eco: check-cells $(GATE_LIBS)/stamp check-layout-eco
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-scan-top check-hold-slvt-top check-clock-top check-flat-timing check-flat-ir

# Floorplan and scan targets, chains included, on the ECO's layout
# The utilization band is judged at placement, so on this routed layout the
# figure is printed and not judged.
check-layout-eco: $(ECO_TOP)/eco.stamp
	LAYOUT_ROUTED=1 LAYOUT_LEVEL=top LAYOUT_DEF=$(ECO_TOP)/final.def LAYOUT_SETTINGS=flow/top/settings.tcl LANE_VIEWS=$(TOP_LANE_VIEWS) \
		$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|SKIP|  |check_layout)'
