# Release 1.5: the lane's FIFO realigns a returning converter over a whole
# frame, the divided clock is modelled as its flop behaves, and the top's
# TAPS reaches the lanes. Its targets come from mk/lane_release.mk.

R15_PATCHES := $(R14_PATCHES) eco/rtl_1.5.patch $(wildcard eco/bench_1.5.patch)
R15_LANE_SETTINGS := flow/lane15/settings.tcl flow/lane/pins_from_def.tcl constraints/rxfe_lane_r15.repair.sdc \
	constraints/rxfe_lane_r15.repair_shift.sdc $(LANE_SETTINGS) $(LANE)/1_floorplan.def
$(eval $(call lane_release,15))

# The lane swap check under its names of release 1.5
.PHONY: check-lane-swap check-lane-swap-selftest
check-lane-swap: check-lane-swap-r15
check-lane-swap-selftest: check-lane-swap-r15-selftest
