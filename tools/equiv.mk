# Equivalence with the RTL

EQUIV_DIR := $(BUILD)/equiv
EQUIV_PROVE := tclsh tools/equiv/prove.tcl

# Netlists under proof
# Each level proves the last netlist of its flow, written by its ECO stage.
EQUIV_LANE_NETLIST ?= $(LANE)/final.v
EQUIV_LANE_AFTER ?= $(LANE)/8_eco.stamp
EQUIV_TOP_NETLIST ?= $(TOP)/final.v
EQUIV_TOP_AFTER ?= $(TOP)/7_eco.stamp

# Synthesis stages, which guide the search
EQUIV_LANE_HINTS ?= $(BUILD)/synth/rxfe_lane/stages
EQUIV_TOP_HINTS ?= $(BUILD)/synth/rxfe_top/stages

# The lane's slow view defines the black box, as in the top's synthesis
EQUIV_TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(LANE)/views/rxfe_lane_slow.lib

.PHONY: equiv equiv-lane equiv-top equiv-selftest equiv-eco

equiv: equiv-lane equiv-top

# Lane at its own level
equiv-lane: $(EQUIV_LANE_AFTER)
	$(EQUIV_PROVE) -design designs/rxfe_lane.json -netlist $(EQUIV_LANE_NETLIST) \
		-job tools/equiv/rxfe_lane.yaml -hints $(EQUIV_LANE_HINTS) -remove_port scan_out \
		-out $(EQUIV_DIR)/lane

# Top with the lanes as black boxes, compared at their pins
equiv-top: $(EQUIV_TOP_AFTER)
	$(EQUIV_PROVE) -design designs/rxfe_top.json -netlist $(EQUIV_TOP_NETLIST) \
		-job tools/equiv/rxfe_top.yaml -hints $(EQUIV_TOP_HINTS) -blackbox rxfe_lane \
		$(foreach lib,$(EQUIV_TOP_MACRO_LIBS),-macro_lib $(lib)) \
		-remove_port scan_out -out $(EQUIV_DIR)/top

# Lane netlist with one gate changed, which must be found different
equiv-selftest: $(EQUIV_LANE_AFTER)
	tclsh tests/cases/equiv_bad/make_case.tcl $(EQUIV_LANE_NETLIST) $(EQUIV_DIR)/selftest_bad.v
	$(EQUIV_PROVE) -design designs/rxfe_lane.json -netlist $(EQUIV_DIR)/selftest_bad.v \
		-job tools/equiv/rxfe_lane.yaml -hints $(EQUIV_LANE_HINTS) -remove_port scan_out \
		-expect different \
		-out $(EQUIV_DIR)/selftest

# Release 1.3's ECO top against the patched RTL, with the lanes as black
# boxes; its synthesis stages guide the search
equiv-eco: $(BUILD)/eco/top/eco.stamp
	$(EQUIV_PROVE) -design designs/rxfe_top_eco.json -netlist $(BUILD)/eco/top/final.v \
		-job tools/equiv/rxfe_top.yaml -hints $(BUILD)/eco/synth/rxfe_top/stages -blackbox rxfe_lane \
		$(foreach lib,$(EQUIV_TOP_MACRO_LIBS),-macro_lib $(lib)) \
		-remove_port scan_out -out $(EQUIV_DIR)/eco

# Release 1.4's ECO top against its patched RTL, with the lanes as black
# boxes; its synthesis stages guide the search
.PHONY: equiv-eco14
equiv-eco14: $(BUILD)/eco14/top/eco.stamp
	$(EQUIV_PROVE) -design designs/rxfe_top_eco14.json -netlist $(BUILD)/eco14/top/final.v \
		-job tools/equiv/rxfe_top.yaml -hints $(BUILD)/eco14/synth/rxfe_top/stages -blackbox rxfe_lane \
		$(foreach lib,$(EQUIV_TOP_MACRO_LIBS),-macro_lib $(lib)) \
		-remove_port scan_out -out $(EQUIV_DIR)/eco14

# Each lane release's routed lane against its patched RTL, and release
# 1.4's routed top against the release's patched top RTL, with the lanes as
# black boxes and the release's top synthesis as hints
# $(call equiv_release,NN) defines equiv-rNN for release NN (15 for 1.5)
define equiv_release
.PHONY: equiv-r$(1) equiv-r$(1)-lane equiv-r$(1)-top
equiv-r$(1): equiv-r$(1)-lane equiv-r$(1)-top

equiv-r$(1)-lane: $$(BUILD)/r$(1)/lane/8_eco.stamp
	$$(EQUIV_PROVE) -design designs/rxfe_lane_r$(1).json -netlist $$(BUILD)/r$(1)/lane/final.v \
		-job tools/equiv/rxfe_lane.yaml -hints $$(BUILD)/r$(1)/synth/rxfe_lane/stages -remove_port scan_out \
		-out $$(EQUIV_DIR)/r$(1)_lane

equiv-r$(1)-top: $$(BUILD)/eco14/top/eco.stamp $$(BUILD)/r$(1)/synth/rxfe_top.stamp
	$$(EQUIV_PROVE) -design designs/rxfe_top_r$(1).json -netlist $$(BUILD)/eco14/top/final.v \
		-job tools/equiv/rxfe_top.yaml -hints $$(BUILD)/r$(1)/synth/rxfe_top/stages -blackbox rxfe_lane \
		$$(foreach lib,$$(EQUIV_TOP_MACRO_LIBS),-macro_lib $$(lib)) \
		-remove_port scan_out -out $$(EQUIV_DIR)/r$(1)_top
endef

$(eval $(call equiv_release,15))
$(eval $(call equiv_release,16))
