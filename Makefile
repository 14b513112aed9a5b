# Amid-RXFE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := lane

BUILD := build
include tools/tools.mk

# Content stamps
# A stage runs again only when the content of its inputs or its command line
# changed since its last run, or its output is missing. File dates are never
# compared, so a fresh checkout reuses results that are still valid.
# $(call stage,NAME,STAMP,INPUTS,OUTPUT,COMMAND,LOG)
define stage
	@mkdir -p $(dir $(2)) $(dir $(6))
	@sum=$$( { echo '$(strip $(5))'; sha256sum $(3); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(2) ] && [ -e $(4) ] && [ "$$(cat $(2))" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(6)"; \
	    rm -f $(2); \
	    start=$$(date +%s); \
	    if ! $(5) 2>&1 | tee $(6) | { grep --line-buffered -E '^[a-z]+: ' || true; }; then \
	        tail -n 15 $(6); \
	        echo "$(1): failed, see $(6)"; \
	        exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $(2); \
	fi
endef

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FORCE:
.PHONY: FORCE

COMMON_TCL := flow/common/kit.tcl flow/common/libraries.tcl flow/common/supplies.tcl \
	flow/common/hooks.tcl flow/common/scan.tcl flow/common/stage_report.tcl $(wildcard tools/hooks/*.tcl)

# ---------------------------------------------------------------------------
# Lane partition: synthesis, floorplan, grid, scan, placement and views

LANE := $(BUILD)/lane
LANE_RTL ?= $(call json_files,designs/rxfe_lane.json)
LANE_SDC := constraints/rxfe_lane.func.sdc
LANE_SETTINGS := flow/lane/settings.tcl $(COMMON_TCL)
LANE_PARAMS ?=
LANE_CORNERS := slow fast typical
LANE_SHIFT_CORNERS := slow fast
LANE_SHIFT_SDC := constraints/rxfe_lane.shift.sdc

.PHONY: lane synth-lane floorplan-lane pdn-lane scan-lane place-lane views-lane pictures-lane clean-lane

lane: views-lane pictures-lane

synth-lane: $(BUILD)/synth/rxfe_lane.stamp
$(BUILD)/synth/rxfe_lane.stamp: FORCE
	$(call stage,synth-lane,$@,tools/synth.tcl flow/common/kit.tcl $(LANE_RTL) $(LANE_SDC),$(BUILD)/synth/rxfe_lane.v,\
		SYNTH_PARAMS="$(LANE_PARAMS)" $(SYNTH) rxfe_lane $(BUILD)/synth/rxfe_lane.v $(LANE_SDC) $(LANE_RTL),$(BUILD)/synth/rxfe_lane.log)

floorplan-lane: $(LANE)/1_floorplan.stamp
$(LANE)/1_floorplan.stamp: $(BUILD)/synth/rxfe_lane.stamp FORCE
	$(call stage,floorplan-lane,$@,flow/lane/1_floorplan.tcl $(LANE_SETTINGS) $(LANE_SDC) $(BUILD)/synth/rxfe_lane.v,$(LANE)/1_floorplan.odb,\
		$(PNR) -exit flow/lane/1_floorplan.tcl,$(LANE)/logs/1_floorplan.log)

pdn-lane: $(LANE)/2_pdn.stamp
$(LANE)/2_pdn.stamp: $(LANE)/1_floorplan.stamp FORCE
	$(call stage,pdn-lane,$@,flow/lane/2_pdn.tcl $(LANE_SETTINGS) $<,$(LANE)/2_pdn.odb,\
		$(PNR) -exit flow/lane/2_pdn.tcl,$(LANE)/logs/2_pdn.log)

scan-lane: $(LANE)/3_scan.stamp
$(LANE)/3_scan.stamp: $(LANE)/2_pdn.stamp FORCE
	$(call stage,scan-lane,$@,flow/lane/3_scan.tcl $(LANE_SETTINGS) $(LANE_SDC) $<,$(LANE)/3_scan.odb,\
		$(PNR) -exit flow/lane/3_scan.tcl,$(LANE)/logs/3_scan.log)

place-lane: $(LANE)/4_place.stamp
$(LANE)/4_place.stamp: $(LANE)/3_scan.stamp FORCE
	$(call stage,place-lane,$@,flow/lane/4_place.tcl $(LANE_SETTINGS) $(LANE_SDC) $<,$(LANE)/4_place.odb,\
		$(PNR) -exit flow/lane/4_place.tcl,$(LANE)/logs/4_place.log)

# One session for each corner, so that no view takes another corner's delays.
# The views come from the placement until the route flow's make include
# names its last database in LANE_VIEWS_FROM, so that the top then sees the
# lane's real clock tree and wires.
LANE_VIEWS_FROM ?= 4_place
view_stage = $(if $(filter 4_place,$(1)),placed,$(if $(filter 5_cts,$(1)),tree,routed))
.SECONDEXPANSION:
views-lane: $(foreach corner,$(LANE_CORNERS),$(LANE)/views/$(corner).stamp) \
	$(foreach corner,$(LANE_SHIFT_CORNERS),$(LANE)/views/shift_$(corner).stamp)
$(LANE)/views/%.stamp: $$(LANE)/$$(LANE_VIEWS_FROM).stamp FORCE
	$(call stage,views-lane $*,$@,flow/lane/5_views.tcl $(LANE_SETTINGS) $(LANE_SDC) $<,$(LANE)/views/rxfe_lane_$*.lib,\
		VIEW_CORNER=$* VIEW_SOURCE=$(LANE)/$(LANE_VIEWS_FROM).odb VIEW_STAGE=$(call view_stage,$(LANE_VIEWS_FROM)) \
		$(PNR) -exit flow/lane/5_views.tcl,$(LANE)/logs/5_views_$*.log)

# The shift mode's views, at the corners where the top repairs, carry the
# chains' arcs that the functional views leave out.
$(LANE)/views/shift_%.stamp: $$(LANE)/$$(LANE_VIEWS_FROM).stamp FORCE
	$(call stage,views-lane shift $*,$@,flow/lane/5_views.tcl $(LANE_SETTINGS) $(LANE_SHIFT_SDC) $<,$(LANE)/views/rxfe_lane_shift_$*.lib,\
		VIEW_MODE=shift VIEW_CORNER=$* VIEW_SOURCE=$(LANE)/$(LANE_VIEWS_FROM).odb VIEW_STAGE=$(call view_stage,$(LANE_VIEWS_FROM)) \
		$(PNR) -exit flow/lane/5_views.tcl,$(LANE)/logs/5_views_shift_$*.log)

pictures-lane: $(LANE)/pictures.stamp
$(LANE)/pictures.stamp: $(LANE)/4_place.stamp FORCE
	$(call stage,pictures-lane floorplan,$(LANE)/floorplan_picture.stamp,flow/common/picture.tcl $(LANE)/2_pdn.stamp,$(LANE)/floorplan.png,\
		PICTURE_DEF=$(LANE)/2_pdn.def PICTURE_IMAGE=$(LANE)/floorplan.png $(OPENROAD) -exit flow/common/picture.tcl,$(LANE)/logs/floorplan_picture.log)
	$(call stage,pictures-lane placement,$@,flow/common/picture.tcl $<,$(LANE)/placement.png,\
		PICTURE_VIEW=placement PICTURE_DEF=$(LANE)/place.def PICTURE_IMAGE=$(LANE)/placement.png $(OPENROAD) -exit flow/common/picture.tcl,$(LANE)/logs/placement_picture.log)

clean-lane:
	rm -rf $(LANE) $(BUILD)/synth/rxfe_lane.*

# ---------------------------------------------------------------------------
# Top synthesis
# The lane is a black box that its slow view times, and the SRAMs come from
# the kit's Liberty.

TOP_RTL := $(filter-out rtl/lane/%,$(call json_files,designs/rxfe_top.json)) rtl/lane/rxfe_lane.v
TOP_SDC := constraints/rxfe_top.func.sdc
TOP_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(LANE)/views/rxfe_lane_slow.lib

.PHONY: synth-top
synth-top: $(BUILD)/synth/rxfe_top.stamp
$(BUILD)/synth/rxfe_top.stamp: $(LANE)/views/slow.stamp FORCE
	$(call stage,synth-top,$@,tools/synth.tcl flow/common/kit.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS),$(BUILD)/synth/rxfe_top.v,\
		SYNTH_BLACKBOX=rxfe_lane SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTH) rxfe_top $(BUILD)/synth/rxfe_top.v $(TOP_SDC) $(TOP_RTL),$(BUILD)/synth/rxfe_top.log)

# ---------------------------------------------------------------------------
# Tool versions

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

# ---------------------------------------------------------------------------
# Later stages, the top's flow, simulation, model, checks and hand-off

-include mk/route.mk mk/top.mk mk/sim.mk mk/ci.mk mk/checks.mk tools/equiv.mk mk/eco.mk mk/eco_function.mk mk/eco14.mk mk/eco14_function.mk mk/lane_release.mk mk/r15.mk mk/r16.mk mk/handoff.mk mk/proof_force.mk mk/picture.mk mk/bench15.mk mk/bench16.mk
