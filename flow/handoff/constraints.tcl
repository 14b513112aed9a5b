# Resolved constraints of one mode

set level $::env(HANDOFF_LEVEL)
set view_mode $::env(HANDOFF_MODE)
source flow/$level/settings.tcl
source flow/common/kit.tcl
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# Read the routed database at the slow corner
set flow_corner slow
read_db $::env(HANDOFF_SOURCE)
source flow/common/libraries.tcl
switch -- $view_mode {
    func { set mode_sdc $func_sdc; set lane_view rxfe_lane_slow }
    shift { set mode_sdc $shift_sdc; set lane_view rxfe_lane_shift_slow }
    default { error "handoff: HANDOFF_MODE must be func or shift, not $view_mode" }
}
if {$level eq "top"} {
    foreach master {fakeram_256x64 fakeregfile_64x64} {
        read_liberty $kit_lib_dir/$master.lib
    }
    read_liberty $::env(HANDOFF_LANE_VIEWS)/$lane_view.lib
}

# Read the constraints on the routed clock trees
# The port budgets count from the mean arrival at the registers, which the
# procedures that the constraints source find on the propagated trees and
# turn into a reference pin, so the copy holds plain commands only.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $mode_sdc

# Add the constraints of a functional ECO, read after the mode's own
# They are read in func only, and a file that is named must exist.
set extra_sdc [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : ""}]
if {$extra_sdc ne "" && ![file exists $extra_sdc]} { error "handoff: $extra_sdc is missing" }
if {$view_mode ne "func"} { set extra_sdc "" }
if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# Write the resolved copy
set resolved $out_dir/$design.$view_mode.sdc
write_sdc -no_timestamp -digits 3 $resolved
puts "handoff: wrote $resolved from [string trim "$mode_sdc $extra_sdc"]"
