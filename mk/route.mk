# Lane clock tree, routing, finish, ECO and GDS

LANE_ROUTE_INPUTS := $(LANE_SETTINGS) $(LANE_SDC)

# Kit layouts for the GDS merge, one LEF and GDS for each Vt that kit.tcl uses
KIT := $(FLOW_HOME)/platforms/asap7
KIT_VT_TAGS := R L
KIT_LYT := $(KIT)/KLayout/asap7.lyt
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,$(KIT_VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-lane route-lane finish-lane eco-lane gds-lane picture-route-lane

cts-lane: $(LANE)/5_cts.stamp
$(LANE)/5_cts.stamp: $(LANE)/4_place.stamp FORCE
	$(call stage,cts-lane,$@,flow/lane/5_cts.tcl $(LANE_ROUTE_INPUTS) $<,$(LANE)/5_cts.odb,\
		$(PNR) -exit flow/lane/5_cts.tcl,$(LANE)/logs/5_cts.log)

# Global and detailed route in one stage, with the router's threads pinned
route-lane: $(LANE)/6_route.stamp
$(LANE)/6_route.stamp: $(LANE)/5_cts.stamp FORCE
	$(call stage,route-lane,$@,flow/lane/6_route.tcl $(LANE_ROUTE_INPUTS) $<,$(LANE)/6_route.odb,\
		$(PNR_ROUTE) -exit flow/lane/6_route.tcl,$(LANE)/logs/6_route.log)

finish-lane: $(LANE)/7_finish.stamp
$(LANE)/7_finish.stamp: $(LANE)/6_route.stamp FORCE
	$(call stage,finish-lane,$@,flow/lane/7_finish.tcl $(LANE_ROUTE_INPUTS) $<,$(LANE)/7_finish.odb,\
		$(PNR) -exit flow/lane/7_finish.tcl,$(LANE)/logs/7_finish.log)

# The ECO writes final.def, final.v and final.spef again, or leaves the
# finished layout as it is when nothing fails
eco-lane: $(LANE)/8_eco.stamp
$(LANE)/8_eco.stamp: $(LANE)/7_finish.stamp FORCE
	$(call stage,eco-lane,$@,flow/lane/8_eco.tcl flow/common/eco.tcl $(LANE_ROUTE_INPUTS) $<,$(LANE)/8_eco.odb,\
		$(PNR_ROUTE) -exit flow/lane/8_eco.tcl,$(LANE)/logs/8_eco.log)

gds-lane: $(LANE)/final_gds.stamp
$(LANE)/final_gds.stamp: $(LANE)/8_eco.stamp FORCE
	$(call stage,gds-lane,$@,flow/common/gds_merge.py $<,$(LANE)/final.gds,\
		$(PYTHON) flow/common/gds_merge.py --def $(LANE)/final.def --tech $(KIT_LYT) --tech-lef $(KIT_TECH_LEF) \
		--lef $(KIT_CELL_LEFS) --gds $(KIT_CELL_GDS) --output $(LANE)/final.gds,$(LANE)/logs/gds.log)

picture-route-lane: $(LANE)/route_picture.stamp
$(LANE)/route_picture.stamp: $(LANE)/8_eco.stamp FORCE
	$(call stage,picture-route-lane,$@,flow/common/picture.tcl $<,$(LANE)/route.png,\
		PICTURE_VIEW=route PICTURE_DEF=$(LANE)/final.def PICTURE_IMAGE=$(LANE)/route.png $(OPENROAD) -exit flow/common/picture.tcl,$(LANE)/logs/route_picture.log)

# Hand-off views come from the last routed database
LANE_VIEWS_FROM := 8_eco
