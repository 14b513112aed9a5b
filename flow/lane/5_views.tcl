# Lane abstract views

source flow/lane/settings.tcl
source flow/common/kit.tcl
set flow_corner $::env(VIEW_CORNER)
read_db $::env(VIEW_SOURCE)
source flow/common/libraries.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Drop the port drivers for the timing model
# write_timing_model counts an input's driving cell into every arc, and the
# top times its own drivers, so the views are read from a copy without them.
set source [open $func_sdc]
set lines [split [read $source] "\n"]
close $source
set views_sdc $views_dir/rxfe_lane.$flow_corner.sdc
set copy [open $views_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

# Time the clocks through the tree once it is built, and routed wires by
# extraction
set view_stage $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$view_stage ne "placed"}]
read_sdc $views_sdc
if {$view_stage eq "routed"} {
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $views_dir/$design.$flow_corner.spef
    read_spef $views_dir/$design.$flow_corner.spef
} else {
    estimate_parasitics -placement
}

# Write the Liberty view of this corner
puts "views: timing model at the $flow_corner corner"
write_timing_model -library_name rxfe_lane_$flow_corner -cell_name $design $views_dir/${design}_$flow_corner.lib

# Check the pulse widths of the view
# A view written with ideal clocks gave core_clk a minimum pulse width of
# 24.7 ns, which fails every pulse-width check at the top, so no clock pin
# of a view may ask for more than half of its clock's period.
set periods {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set periods [get_full_name $source] [get_property $clock period]
    }
}
set handle [open $views_dir/${design}_$flow_corner.lib]
set text [read $handle]
close $handle
set pattern {related_pin : "([^"]+)";\s*timing_type : min_pulse_width;\s*rise_constraint\([^)]*\) \{\s*values\("([^"]*)"\);\s*\}\s*fall_constraint\([^)]*\) \{\s*values\("([^"]*)"\)}
set checked 0
foreach {match pin rise fall} [regexp -all -inline $pattern $text] {
    if {![dict exists $periods $pin]} continue
    set widest [tcl::mathfunc::max {*}[split "$rise,$fall" ,]]
    set half [expr {[dict get $periods $pin] / 2.0}]
    puts [format "views: %s needs a pulse of %.1f ps, half its period is %.1f ps" $pin $widest $half]
    if {$widest > $half} {
        error "views: the minimum pulse width of $pin is over half its period"
    }
    incr checked
}
if {$checked == 0} {
    error "views: no pulse width of a clock pin found in the view"
}

# Write the LEF once
# Every layer up to M5 is blocked over the whole lane, so the top routes
# across it on M6 and M7 alone and reaches the lane only at its pins.
if {$flow_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"
}
puts "views: wrote $views_dir/${design}_$flow_corner.lib"
