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

# Write the worst hold slack through each lane chain, register and reset input
# In shift a lane clocks its configuration registers from its scan_clk pin,
# which is balanced against its core_clk pin, while the top's own
# configuration registers run ahead on the configuration root's tree. The
# lanes' views refer the register port to the cfg_clk pin, which carries the
# divider's output here, so those paths are only right when timed flat too.
# The lanes' reset pins are held by registers of the top's clock unit.
set out [open $::env(HEADS_OUT) w]
set head_pins {}
foreach cell $lanes {
    set name [get_full_name $cell]
    lappend head_pins {*}[get_pins "$name/scan_in* $name/reg_req $name/reg_we $name/reg_addr* $name/reg_wdata* \
        $name/cfg_rst_n $name/core_rst_n"]
}
if {[llength $head_pins] != 4 * (8 + 2 + 7 + 32 + 2)} {
    error "heads: [llength $head_pins] chain, register and reset inputs found on the lanes, [expr {4 * 51}] expected"
}
# A register input bit that the lane leaves unread has no timed path and is
# left out, but every chain input must have one.
set lines {}
foreach pin $head_pins {
    set name [get_full_name $pin]
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $ends] == 0} {
        if {[string match */scan_in* $name]} { error "heads: no timed path through $name" }
        puts "heads: no timed path through $name, left out"
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    lappend lines [format "%s %.2f" $name $slack]
    puts [format "heads: %s %.1f ps at %s" $name $slack $flow_corner]
}
puts $out "# pin hold_slack_ps, shift mode at the $flow_corner corner, timed flat"
puts $out "# pins [llength $lines]"
puts $out [join $lines "\n"]
close $out
puts "heads: wrote $::env(HEADS_OUT)"
