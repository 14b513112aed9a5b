# Top level: floorplan, grid, placement, clock trees, routing, GDS, pictures
# and the layout check

TOP := $(BUILD)/top
TOP_SETTINGS := flow/top/settings.tcl flow/top/setup.tcl $(COMMON_TCL)
TOP_LANE_VIEWS ?= $(LANE)/views
TOP_NETLIST ?= $(BUILD)/synth/rxfe_top.v
TOP_ENV := TOP_NETLIST=$(TOP_NETLIST) LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/rxfe_lane.lef $(TOP_LANE_VIEWS)/rxfe_lane_slow.lib
TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(TOP_LANE_VIEWS)/rxfe_lane.lef

.PHONY: top floorplan-top pdn-top place-top pictures-top check-layout check-layout-test clean-top
.PHONY: cts-top route-top finish-top eco-top gds-top picture-route-top

top: gds-top pictures-top picture-route-top

# The top reads every corner's view of the routed lane, unless another
# folder of views is named.
TOP_LANE_STAMPS := $(if $(filter $(LANE)/views,$(TOP_LANE_VIEWS)),$(foreach corner,$(LANE_CORNERS),$(LANE)/views/$(corner).stamp))

floorplan-top: $(TOP)/1_floorplan.stamp
$(TOP)/1_floorplan.stamp: $(BUILD)/synth/rxfe_top.stamp $(TOP_LANE_STAMPS) FORCE
	$(call stage,floorplan-top,$@,flow/top/1_floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_NETLIST) $(TOP_LANE_FILES),$(TOP)/1_floorplan.odb,\
		$(TOP_ENV) $(PNR) -exit flow/top/1_floorplan.tcl,$(TOP)/logs/1_floorplan.log)

pdn-top: $(TOP)/2_pdn.stamp
$(TOP)/2_pdn.stamp: $(TOP)/1_floorplan.stamp FORCE
	$(call stage,pdn-top,$@,flow/top/2_pdn.tcl $(TOP_SETTINGS) $<,$(TOP)/2_pdn.odb,\
		$(TOP_ENV) $(PNR) -exit flow/top/2_pdn.tcl,$(TOP)/logs/2_pdn.log)

place-top: $(TOP)/3_place.stamp
$(TOP)/3_place.stamp: $(TOP)/2_pdn.stamp FORCE
	$(call stage,place-top,$@,flow/top/3_place.tcl $(TOP_SETTINGS) $(TOP_SDC) $<,$(TOP)/3_place.odb,\
		$(TOP_ENV) $(PNR) -exit flow/top/3_place.tcl,$(TOP)/logs/3_place.log)

pictures-top: $(TOP)/pictures.stamp
$(TOP)/pictures.stamp: $(TOP)/3_place.stamp FORCE
	$(call stage,pictures-top floorplan,$(TOP)/floorplan_picture.stamp,flow/common/picture.tcl $(TOP)/2_pdn.stamp,$(TOP)/floorplan.png,\
		PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP)/2_pdn.def PICTURE_IMAGE=$(TOP)/floorplan.png $(OPENROAD) -exit flow/common/picture.tcl,$(TOP)/logs/floorplan_picture.log)
	$(call stage,pictures-top placement,$@,flow/common/picture.tcl $<,$(TOP)/placement.png,\
		PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_VIEW=placement PICTURE_DEF=$(TOP)/place.def PICTURE_IMAGE=$(TOP)/placement.png $(OPENROAD) -exit flow/common/picture.tcl,$(TOP)/logs/placement_picture.log)

# Clock trees, routing, fill and the timing ECO
# Each stage reads the database of the one before it. Routing and the ECO run
# with the router's thread count pinned.
TOP_ROUTE_INPUTS := $(TOP_SETTINGS) $(TOP_SDC) constraints/rxfe_top.shift.sdc $(TOP_LANE_FILES) flow/top/skew_schedule.txt \
	$(TOP_LANE_VIEWS)/rxfe_lane_fast.lib $(wildcard tools/hooks/top/*.tcl)

cts-top: $(TOP)/4_cts.stamp
$(TOP)/4_cts.stamp: $(TOP)/3_place.stamp FORCE
	$(call stage,cts-top,$@,flow/top/4_cts.tcl $(TOP_ROUTE_INPUTS) $<,$(TOP)/4_cts.odb,\
		$(TOP_ENV) $(PNR) -exit flow/top/4_cts.tcl,$(TOP)/logs/4_cts.log)

route-top: $(TOP)/5_route.stamp
$(TOP)/5_route.stamp: $(TOP)/4_cts.stamp FORCE
	$(call stage,route-top,$@,flow/top/5_route.tcl $(TOP_ROUTE_INPUTS) $<,$(TOP)/5_route.odb,\
		$(TOP_ENV) $(PNR_ROUTE) -exit flow/top/5_route.tcl,$(TOP)/logs/5_route.log)

finish-top: $(TOP)/6_finish.stamp
$(TOP)/6_finish.stamp: $(TOP)/5_route.stamp FORCE
	$(call stage,finish-top,$@,flow/top/6_finish.tcl $(TOP_ROUTE_INPUTS) $<,$(TOP)/6_finish.odb,\
		$(TOP_ENV) $(PNR) -exit flow/top/6_finish.tcl,$(TOP)/logs/6_finish.log)

# The ECO writes final.def, final.v and final.spef again, or leaves the
# finished layout as it is when nothing fails. Ahead of it, the finished top
# and the routed lanes are timed flat in shift at each repair corner, one
# session a corner, for the hold at the lanes' chain heads.
TOP_HEADS = for corner in slow fast; do \
		HEADS_CORNER=$$corner HEADS_TOP=$(TOP)/6_finish HEADS_LANE=$(LANE)/final \
		HEADS_OUT=$(TOP)/reports/7_heads_$$corner.txt $(PNR) -exit flow/top/7_chain_heads.tcl || exit 1; \
	done
eco-top: $(TOP)/7_eco.stamp
$(TOP)/7_eco.stamp: $(TOP)/6_finish.stamp $(LANE)/8_eco.stamp FORCE
	$(call stage,eco-top,$@,flow/top/7_eco.tcl flow/common/eco.tcl flow/top/7_chain_heads.tcl $(TOP_ROUTE_INPUTS) $< $(LANE)/final.v $(LANE)/final.spef,$(TOP)/7_eco.odb,\
		( $(TOP_HEADS) && $(TOP_ENV) $(PNR_ROUTE) -exit flow/top/7_eco.tcl ),$(TOP)/logs/7_eco.log)

# GDS of the routed top
# The lane's GDS fills its cell, and the SRAMs have no layout in the kit, so
# their cells stay empty.
TOP_MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_64x64.lef $(TOP_LANE_VIEWS)/rxfe_lane.lef
gds-top: $(TOP)/final_gds.stamp
$(TOP)/final_gds.stamp: $(TOP)/7_eco.stamp $(LANE)/final_gds.stamp FORCE
	$(call stage,gds-top,$@,flow/common/gds_merge.py $(TOP)/7_eco.stamp $(LANE)/final.gds,$(TOP)/final.gds,\
		$(PYTHON) flow/common/gds_merge.py --def $(TOP)/final.def --tech $(KIT_LYT) --tech-lef $(KIT_TECH_LEF) \
		--lef $(KIT_CELL_LEFS) $(TOP_MACRO_LEFS) --gds $(KIT_CELL_GDS) $(LANE)/final.gds \
		--allow-empty 'fake.*' --output $(TOP)/final.gds,$(TOP)/logs/gds.log)

picture-route-top: $(TOP)/route_picture.stamp
$(TOP)/route_picture.stamp: $(TOP)/7_eco.stamp FORCE
	$(call stage,picture-route-top,$@,flow/common/picture.tcl $<,$(TOP)/route.png,\
		PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_VIEW=route PICTURE_DEF=$(TOP)/final.def PICTURE_IMAGE=$(TOP)/route.png \
		$(OPENROAD) -exit flow/common/picture.tcl,$(TOP)/logs/route_picture.log)

# Layout check of both placed levels
check-layout: place-lane place-top
	LAYOUT_LEVEL=lane LAYOUT_DEF=$(LANE)/place.def LAYOUT_SETTINGS=flow/lane/settings.tcl \
		$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|  |check_layout)'
	LAYOUT_LEVEL=top LAYOUT_DEF=$(TOP)/place.def LAYOUT_SETTINGS=flow/top/settings.tcl LANE_VIEWS=$(TOP_LANE_VIEWS) \
		$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|  |check_layout)'

# The check must fail on a placed top whose uplink valid pin was moved south
check-layout-test: place-top
	@mkdir -p $(TOP)/cases
	$(PYTHON) tests/cases/layout_pin_moved/make_case.py $(TOP)/place.def $(TOP)/cases/pin_moved.def
	@if LAYOUT_LEVEL=top LAYOUT_DEF=$(TOP)/cases/pin_moved.def LAYOUT_SETTINGS=flow/top/settings.tcl LANE_VIEWS=$(TOP_LANE_VIEWS) \
		$(OPENROAD) -exit scripts/check_layout.tcl > $(TOP)/cases/pin_moved.log 2>&1; then \
		echo "check-layout-test: the moved pin passed the check"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(TOP)/cases/pin_moved.log
	@grep -q '^FAIL pins' $(TOP)/cases/pin_moved.log || { echo "check-layout-test: failed, but not on the pins"; exit 1; }
	@echo "check-layout-test: the moved pin failed the check, as it must"

clean-top:
	rm -rf $(TOP)
