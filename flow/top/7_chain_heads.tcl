# Shift hold at the lanes' chain heads, timed flat

source flow/top/settings.tcl
source flow/common/kit.tcl
foreach name {HEADS_CORNER HEADS_TOP HEADS_LANE HEADS_OUT} {
    if {![info exists ::env($name)]} { error "heads: $name is not set" }
}
set flow_corner $::env(HEADS_CORNER)
foreach file [kit_liberty $flow_corner] { read_liberty $file }
foreach name {fakeram_256x64 fakeregfile_64x64} { read_liberty $kit_lib_dir/$name.lib }

# Link both levels into one netlist
# The lanes' functional views refer each chain's head to its domain's clock
# pin, not to scan_clk, so these paths are only right when timed flat.
set top_base $::env(HEADS_TOP)
set lane_base $::env(HEADS_LANE)
foreach file [list $lane_base.v $top_base.v $lane_base.spef $top_base.spef] {
    if {![file exists $file]} { error "heads: $file is missing" }
}
read_verilog $lane_base.v
read_verilog $top_base.v
link_design rxfe_top
set lanes [get_cells -filter "ref_name == rxfe_lane" u_lane*]
if {[llength $lanes] != 4} { error "heads: the top holds [llength $lanes] lanes, 4 expected" }

set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
read_spef $top_base.spef
foreach cell $lanes {
    read_spef -path [get_full_name $cell] $lane_base.spef
}

# Write the worst hold slack through each lane chain input
set out [open $::env(HEADS_OUT) w]
puts $out "# pin hold_slack_ps, shift mode at the $flow_corner corner, timed flat"
set count 0
foreach cell $lanes {
    foreach pin [get_pins [get_full_name $cell]/scan_in*] {
        set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
        if {[llength $ends] == 0} { error "heads: no timed path through [get_full_name $pin]" }
        set slack [get_property [lindex $ends 0] slack]
        puts $out [format "%s %.2f" [get_full_name $pin] $slack]
        puts [format "heads: %s %.1f ps at %s" [get_full_name $pin] $slack $flow_corner]
        incr count
    }
}
close $out
if {$count != 32} { error "heads: $count chain inputs found on the lanes, 32 expected" }
puts "heads: wrote $::env(HEADS_OUT)"
