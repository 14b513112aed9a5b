# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LANE := $(HANDOFF)/rxfe_lane
HANDOFF_TOP := $(HANDOFF)/rxfe_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_CORNERS))
HANDOFF_SCRIPT := scripts/handoff_manifest.py

# Last routed databases
# Release 1.6's lane is a run of its own, with release 1.2's outline and
# pins. Release 1.6's top is release 1.4's routed top, the second functional
# ECO on release 1.3's, with release 1.6's lane in its GDS. Its constraints
# in func add the bounds of release 1.3's response pins and of the force
# chains, read after the top's functional constraints.
HANDOFF_LANE_DIR := $(R16_LANE)
HANDOFF_LANE_ENV := $(R16_LANE_ENV)
HANDOFF_LANE_SETTINGS := $(R16_LANE_SETTINGS)
HANDOFF_LANE_FROM := 8_eco
HANDOFF_TOP_DIR := $(BUILD)/eco14/top
HANDOFF_TOP_GDS := $(R16_TOP)/final.gds
HANDOFF_TOP_FROM := eco
HANDOFF_TOP_EXTRA_SDC := constraints/rxfe_top_eco14.func.sdc

# Release and commit named in every manifest
# A tree with changes that are not committed, untracked files included,
# gives the commit a -dirty suffix.
HANDOFF_RELEASE := 1.6
handoff_commit = $(or $(shell git rev-parse --short HEAD 2>/dev/null),$(error handoff: git rev-parse found no commit in $(CURDIR), so the manifests cannot name one))$(if $(shell git status --porcelain 2>/dev/null | head -n 1),-dirty)
HANDOFF_RELEASE_OPTIONS = --release $(HANDOFF_RELEASE) --commit $(handoff_commit)

.PHONY: handoff handoff-lane handoff-top handoff-selftest clean-handoff

# Each level's folder holds its GDS, abstract, Liberty, netlists, SPEF,
# resolved constraints and a manifest. The flow's stages ahead of them run
# again only where their inputs changed.
handoff: handoff-lane handoff-top

# ---------------------------------------------------------------------------
# Lane

# Write the lane's shift view at the typical corner
# flow/lane/5_views.tcl writes into the lane's build folder, so it runs in a
# work folder that links the sources and holds a views folder of its own.
HANDOFF_LANE_RUN := $(HANDOFF_WORK)/lane_views
$(HANDOFF_WORK)/lane_shift_typical.stamp: $(HANDOFF_LANE_DIR)/$(HANDOFF_LANE_FROM).stamp FORCE
	$(call stage,handoff-lane shift typical,$@,flow/lane/5_views.tcl $(HANDOFF_LANE_SETTINGS) $(LANE_SHIFT_SDC) $<,$(HANDOFF_LANE_RUN)/$(HANDOFF_LANE_DIR)/views/rxfe_lane_shift_typical.lib,\
		( mkdir -p $(HANDOFF_LANE_RUN)/$(HANDOFF_LANE_DIR)/views && ln -sfn $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/tools $(HANDOFF_LANE_RUN)/ \
		&& cd $(HANDOFF_LANE_RUN) && VIEW_MODE=shift VIEW_CORNER=typical VIEW_SOURCE=$(abspath $(HANDOFF_LANE_DIR)/$(HANDOFF_LANE_FROM).odb) VIEW_STAGE=routed \
		$(HANDOFF_LANE_ENV) $(PNR) -exit flow/lane/5_views.tcl ),$(HANDOFF)/logs/lane_shift_typical.log)

# Copy the lane's layout, abstract, netlist, views and wires
HANDOFF_LANE_COPIES := $(HANDOFF_LANE_DIR)/final.gds:rxfe_lane.gds $(HANDOFF_LANE_DIR)/views/rxfe_lane.lef:rxfe_lane.lef \
	$(HANDOFF_LANE_DIR)/final.v:rxfe_lane.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_DIR)/views/rxfe_lane_$(corner).lib:rxfe_lane_$(corner).lib \
		$(HANDOFF_LANE_DIR)/views/rxfe_lane.$(corner).spef:rxfe_lane.$(corner).spef) \
	$(foreach corner,$(LANE_SHIFT_CORNERS),$(HANDOFF_LANE_DIR)/views/rxfe_lane_shift_$(corner).lib:rxfe_lane_shift_$(corner).lib) \
	$(HANDOFF_LANE_RUN)/$(HANDOFF_LANE_DIR)/views/rxfe_lane_shift_typical.lib:rxfe_lane_shift_typical.lib
handoff_sources = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))
handoff_copy = ( mkdir -p $(1) $(foreach pair,$(2),&& cp $(subst :, $(1)/,$(pair))) )

$(HANDOFF_WORK)/lane_copies.stamp: $(HANDOFF_LANE_DIR)/final_gds.stamp \
	$(foreach view,$(LANE_CORNERS) $(addprefix shift_,$(LANE_SHIFT_CORNERS)),$(HANDOFF_LANE_DIR)/views/$(view).stamp) \
	$(HANDOFF_WORK)/lane_shift_typical.stamp FORCE
	$(call stage,handoff-lane copies,$@,$(call handoff_sources,$(HANDOFF_LANE_COPIES)),$(HANDOFF_LANE)/rxfe_lane.gds,\
		$(call handoff_copy,$(HANDOFF_LANE),$(HANDOFF_LANE_COPIES)),$(HANDOFF)/logs/lane_copies.log)

# Resolve the constraints of each mode, and write the netlist with supplies
$(HANDOFF_WORK)/lane_%.sdc.stamp: $(HANDOFF_LANE_DIR)/$(HANDOFF_LANE_FROM).stamp FORCE
	$(call stage,handoff-lane $* constraints,$@,flow/handoff/constraints.tcl $(HANDOFF_LANE_SETTINGS) constraints/rxfe_lane.$*.sdc $<,$(HANDOFF_LANE)/rxfe_lane.$*.sdc,\
		HANDOFF_LEVEL=lane HANDOFF_MODE=$* HANDOFF_SOURCE=$(HANDOFF_LANE_DIR)/$(HANDOFF_LANE_FROM).odb HANDOFF_SPEF=$(HANDOFF_LANE_DIR)/final.spef \
		HANDOFF_OUT=$(HANDOFF_LANE) $(HANDOFF_LANE_ENV) $(PNR) -exit flow/handoff/constraints.tcl,$(HANDOFF)/logs/lane_$*_sdc.log)

$(HANDOFF_WORK)/lane_supplies.stamp: $(HANDOFF_LANE_DIR)/$(HANDOFF_LANE_FROM).stamp FORCE
	$(call stage,handoff-lane supply netlist,$@,flow/handoff/abstract.tcl $(HANDOFF_LANE_SETTINGS) $<,$(HANDOFF_LANE)/rxfe_lane.pg.v,\
		HANDOFF_LEVEL=lane HANDOFF_SOURCE=$(HANDOFF_LANE_DIR)/$(HANDOFF_LANE_FROM).odb HANDOFF_OUT=$(HANDOFF_LANE) \
		$(HANDOFF_LANE_ENV) $(PNR) -exit flow/handoff/abstract.tcl,$(HANDOFF)/logs/lane_abstract.log)

HANDOFF_LANE_STAMPS := $(HANDOFF_WORK)/lane_copies.stamp $(HANDOFF_WORK)/lane_func.sdc.stamp \
	$(HANDOFF_WORK)/lane_shift.sdc.stamp $(HANDOFF_WORK)/lane_supplies.stamp

# Check the views and write the manifest
handoff-lane: $(HANDOFF_WORK)/lane_manifest.stamp
$(HANDOFF_WORK)/lane_manifest.stamp: $(HANDOFF_LANE_STAMPS) FORCE
	$(call stage,handoff-lane manifest,$@,$(HANDOFF_SCRIPT) $(HANDOFF_LANE_STAMPS),$(HANDOFF_LANE)/manifest.csv,\
		$(PYTHON) $(HANDOFF_SCRIPT) --design rxfe_lane --folder $(HANDOFF_LANE) --stage $(HANDOFF_LANE_FROM) $(HANDOFF_RELEASE_OPTIONS) \
		--liberty-views $(HANDOFF_VIEWS) --pin-layers M4 M5 --supply-layers M5 --constant-outputs \
		--lef-note "write_abstract_lef of the routed lane with the M5 blockage opened at its pins",$(HANDOFF)/logs/lane_manifest.log)
	@cat $(HANDOFF_LANE)/manifest.csv | cut -d , -f 1-7

# ---------------------------------------------------------------------------
# Top

# Copy the top's layout and netlist
HANDOFF_TOP_COPIES := $(HANDOFF_TOP_GDS):rxfe_top.gds $(HANDOFF_TOP_DIR)/final.v:rxfe_top.v
$(HANDOFF_WORK)/top_copies.stamp: $(dir $(HANDOFF_TOP_GDS))final_gds.stamp FORCE
	$(call stage,handoff-top copies,$@,$(call handoff_sources,$(HANDOFF_TOP_COPIES)),$(HANDOFF_TOP)/rxfe_top.gds,\
		$(call handoff_copy,$(HANDOFF_TOP),$(HANDOFF_TOP_COPIES)),$(HANDOFF)/logs/top_copies.log)

# Write the Liberty of each mode and corner, one session each
# The lanes are read by their hand-off views, and the functional sessions
# also write the SPEF of their corner.
handoff_mode = $(if $(filter shift_%,$(1)),shift,func)
handoff_corner = $(patsubst shift_%,%,$(1))
handoff_extra_sdc = $(if $(filter func,$(1)),$(HANDOFF_TOP_EXTRA_SDC))
$(HANDOFF_WORK)/top_%.lib.stamp: $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_FROM).stamp $(HANDOFF_WORK)/lane_copies.stamp FORCE
	$(call stage,handoff-top $* timing,$@,flow/handoff/top_timing.tcl flow/handoff/supply_pins.tcl $(TOP_SETTINGS) \
		constraints/rxfe_top.$(call handoff_mode,$*).sdc $(call handoff_extra_sdc,$(call handoff_mode,$*)) \
		$< $(HANDOFF_LANE)/rxfe_lane_$*.lib,$(HANDOFF_TOP)/rxfe_top_$*.lib,\
		HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
		HANDOFF_SOURCE=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_FROM).odb HANDOFF_EXTRA_SDC=$(call handoff_extra_sdc,$(call handoff_mode,$*)) \
		HANDOFF_LANE_VIEWS=$(HANDOFF_LANE) HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK)/top \
		$(PNR) -exit flow/handoff/top_timing.tcl,$(HANDOFF)/logs/top_$*_timing.log)

# Resolve the constraints of each mode
$(HANDOFF_WORK)/top_%.sdc.stamp: $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_FROM).stamp $(HANDOFF_WORK)/lane_copies.stamp FORCE
	$(call stage,handoff-top $* constraints,$@,flow/handoff/constraints.tcl $(TOP_SETTINGS) constraints/rxfe_top.$*.sdc \
		$(call handoff_extra_sdc,$*) $< $(HANDOFF_LANE)/rxfe_lane_$(if $(filter shift,$*),shift_)slow.lib,$(HANDOFF_TOP)/rxfe_top.$*.sdc,\
		HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_SOURCE=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_FROM).odb \
		HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/final.spef HANDOFF_EXTRA_SDC=$(call handoff_extra_sdc,$*) \
		HANDOFF_LANE_VIEWS=$(HANDOFF_LANE) HANDOFF_OUT=$(HANDOFF_TOP) \
		$(PNR) -exit flow/handoff/constraints.tcl,$(HANDOFF)/logs/top_$*_sdc.log)

# Write the abstract with supply pins, and the netlist with supplies
$(HANDOFF_WORK)/top_abstract.stamp: $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_FROM).stamp FORCE
	$(call stage,handoff-top abstract,$@,flow/handoff/abstract.tcl flow/handoff/supply_pins.tcl flow/top/settings.tcl $<,$(HANDOFF_TOP)/rxfe_top.lef,\
		HANDOFF_LEVEL=top HANDOFF_SOURCE=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_FROM).odb HANDOFF_OUT=$(HANDOFF_TOP) \
		$(PNR) -exit flow/handoff/abstract.tcl,$(HANDOFF)/logs/top_abstract.log)

HANDOFF_TOP_STAMPS := $(HANDOFF_WORK)/top_copies.stamp $(HANDOFF_WORK)/top_abstract.stamp \
	$(foreach mode,func shift,$(HANDOFF_WORK)/top_$(mode).sdc.stamp) \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/top_$(view).lib.stamp)

# Check the views and write the manifest
# Every top Liberty view times through the SRAMs, which have a typical model
# only, so the manifest marks them as estimates. In shift the converter clock
# ports carry clocks in the constraints but reach no register of the views,
# because each lane's root mux then selects scan_clk, so they have no arcs.
# Since release 1.3 only bresp[0] and rresp[0] are tied low, and every other
# output must have arcs.
HANDOFF_TOP_CONSTANT := s_axil_bresp[0] s_axil_rresp[0]
handoff-top: $(HANDOFF_WORK)/top_manifest.stamp
$(HANDOFF_WORK)/top_manifest.stamp: $(HANDOFF_TOP_STAMPS) FORCE
	$(call stage,handoff-top manifest,$@,$(HANDOFF_SCRIPT) $(HANDOFF_TOP_STAMPS),$(HANDOFF_TOP)/manifest.csv,\
		$(PYTHON) $(HANDOFF_SCRIPT) --design rxfe_top --folder $(HANDOFF_TOP) --stage $(HANDOFF_TOP_FROM) $(HANDOFF_RELEASE_OPTIONS) \
		--estimate --liberty-views $(HANDOFF_VIEWS) --constant-outputs $(foreach port,$(HANDOFF_TOP_CONSTANT),"$(port)") \
		--pin-layers M4 M5 M6 M7 --supply-layers M9 --idle-clocks shift:adc_clk0 shift:adc_clk1 shift:adc_clk2 shift:adc_clk3 \
		--func-note "The constraints of the response pins of release 1.3 and of the force chains of release 1.4 are read after the functional constraints" \
		--lef-note "write_abstract_lef of the routed top with VDD and VSS pins on the M9 straps and every pin layer opened at its pins" \
		--timing-note "The lanes are read by their views of the same mode and corner and the SRAMs by their typical models with a 10% derate",$(HANDOFF)/logs/top_manifest.log)
	@cat $(HANDOFF_TOP)/manifest.csv | cut -d , -f 1-7

# ---------------------------------------------------------------------------
# The checks must fail on a bad Liberty view, on a LEF without VSS and on a
# top netlist that ties a response pin other than bresp[0] and rresp[0]

HANDOFF_CASES := $(HANDOFF)/cases
handoff_expect_failure = \
	echo "handoff-selftest: $(1)"; \
	status=0; $(PYTHON) $(HANDOFF_SCRIPT) --design $(or $(3),rxfe_lane) --folder $(HANDOFF_CASES)/$(1) --stage case --check-only \
		--liberty-views $(HANDOFF_VIEWS) $(4) \
		> $(HANDOFF_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 15 $(HANDOFF_CASES)/$(1).log; \
		echo "handoff-selftest: $(1) exited with $$status on its bad input, 1 expected"; exit 1; fi; \
	grep -q -E '$(2)' $(HANDOFF_CASES)/$(1).log || { tail -n 5 $(HANDOFF_CASES)/$(1).log; \
		echo "handoff-selftest: $(1) failed, but not on '$(2)'"; exit 1; }; \
	grep -E '^FAIL' $(HANDOFF_CASES)/$(1).log

# Put release 1.2's netlist, with bresp[1] and rresp[1] tied low, into a copy
# of the top's folder
HANDOFF_TIED_CASE := $(HANDOFF_CASES)/tied_response
handoff-selftest: handoff-lane handoff-top
	@mkdir -p $(HANDOFF_CASES)
	$(PYTHON) tests/cases/handoff/make_case.py --folder $(HANDOFF_LANE) --design rxfe_lane --cases $(HANDOFF_CASES)
	rm -rf $(HANDOFF_TIED_CASE) && mkdir -p $(HANDOFF_TIED_CASE) && ln -s $(abspath $(HANDOFF_TOP))/* $(HANDOFF_TIED_CASE)/ \
		&& ln -sfn $(abspath $(TOP)/final.v) $(HANDOFF_TIED_CASE)/rxfe_top.v
	@$(call handoff_expect_failure,pulse_width,^FAIL rxfe_lane: rxfe_lane_slow.lib: the minimum pulse width of core_clk)
	@$(call handoff_expect_failure,lef_supply,^FAIL rxfe_lane: the LEF has no VSS pin)
	@$(call handoff_expect_failure,tied_response,^FAIL rxfe_top: outputs s_axil_bresp\[1\] s_axil_rresp\[1\] are tied off,rxfe_top,\
		--idle-clocks shift:adc_clk0 shift:adc_clk1 shift:adc_clk2 shift:adc_clk3 --constant-outputs $(foreach port,$(HANDOFF_TOP_CONSTANT),"$(port)"))
	@echo "handoff-selftest: the three bad inputs failed the checks, as they must"

clean-handoff:
	rm -rf $(HANDOFF)
