# Release 1.6: a lane that loses its converter after its fifth read after
# win_start, before time 0, takes its first substituted word as time 0. Its
# lane runs with release 1.5's settings (flow/lane16/settings.tcl), and its
# targets come from mk/lane_release.mk.

R16_PATCHES := $(R15_PATCHES) eco/rtl_1.6.patch $(wildcard eco/bench_1.6.patch)
R16_LANE_SETTINGS := flow/lane16/settings.tcl $(R15_LANE_SETTINGS)
$(eval $(call lane_release,16))
