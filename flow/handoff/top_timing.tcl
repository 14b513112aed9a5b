# Top timing views

source flow/top/settings.tcl
source flow/common/kit.tcl
set flow_corner $::env(HANDOFF_CORNER)
set view_mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set lane_views $::env(HANDOFF_LANE_VIEWS)
file mkdir $out_dir $work_dir

# Read the routed top and one corner's libraries
# Only this corner is loaded, because a view written with several corners
# loaded takes the slow clock-to-output at the fast corner too.
read_db $::env(HANDOFF_SOURCE)
source flow/handoff/supply_pins.tcl
source flow/common/libraries.tcl
foreach master {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $kit_lib_dir/$master.lib
}

# Read the lanes' view of the same mode and corner
# The functional lane views hold scan_en at 0 and lack the chains' arcs, so
# the shift views are timed through the lanes' shift views.
switch -- $view_mode {
    func { set mode_sdc $func_sdc; set view_name $flow_corner }
    shift { set mode_sdc $shift_sdc; set view_name shift_$flow_corner }
    default { error "handoff: HANDOFF_MODE must be func or shift, not $view_mode" }
}
set lane_lib $lane_views/rxfe_lane_$view_name.lib
if {![file exists $lane_lib]} { error "handoff: $lane_lib is missing" }
read_liberty $lane_lib

# Find the constraints of a functional ECO, read after the mode's own
# They are read in func only, and a file that is named must exist.
set extra_sdc [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : ""}]
if {$extra_sdc ne "" && ![file exists $extra_sdc]} { error "handoff: $extra_sdc is missing" }
if {$view_mode ne "func"} { set extra_sdc "" }

# Copy the constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc, and the
# chip times its own drivers.
set source [open $mode_sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc $work_dir/$design.$view_name.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

# Extract the routed wires
# The functional session of each corner hands its wires off. The kit has one
# set of extraction rules, so the corners differ only in the order of nodes.
extract_parasitics -ext_model_file $kit_rcx_rules
set spef [expr {$view_mode eq "func" ? "$out_dir/$design.$flow_corner.spef" : "$work_dir/$design.$view_name.spef"}]
write_spef $spef
read_spef $spef

# Time the routed clock trees
# The wires come first, so that the port budgets count from the mean arrival
# on them. The resolved copy stays in the work folder as a record.
set ::clock_tree_built 1
read_sdc $model_sdc

# Add the ECO's constraints
if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
    puts "handoff: read $extra_sdc after $mode_sdc"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $work_dir/$design.$view_name.resolved.sdc

# Write the Liberty view
puts "handoff: timing model of the top in $view_mode at the $flow_corner corner"
write_timing_model -library_name ${design}_$view_name -cell_name $design $out_dir/${design}_$view_name.lib
puts [format "handoff: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
puts "handoff: wrote $out_dir/${design}_$view_name.lib"
