# Lane routing

source flow/lane/settings.tcl
source flow/common/kit.tcl
source flow/common/stage_report.tcl
source flow/common/hooks.tcl
read_db $build_dir/5_cts.odb
set flow_corners $repair_corners
source flow/common/libraries.tcl
read_modes
foreach sdc $repair_shift_sdc {
    read_sdc -mode shift $sdc
}
set_dont_use $kit_dont_use

# Tool settings of this stage
run_hook route

# Route globally
# The router stops on overflow, so a congested placement never reaches the
# detailed router.
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# Keep both routers off the spots where a top's wires reach into the lane
# The keep-outs are removed after detailed routing, so that the abstract
# leaves those spots open rather than blocked.
set keepouts {}
if {$route_keepout_file ne ""} {
    source $route_keepout_file
    set block [ord::get_db_block]
    foreach rect $keepout_rects {
        lassign $rect layer_name x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend keepouts [odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
    puts "route: [llength $keepouts] keep-outs from $route_keepout_file"
}
puts "route: global route"
global_route -verbose -guide_file $build_dir/6_route.guide \
    -congestion_report_file $build_dir/reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
stage_report 6_groute_first {core_clk cfg_clk adc_clk}

# Repair on global routes
puts "route: repairing on global routes"
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/6_groute_congestion.rpt
source flow/common/supplies.tcl
estimate_parasitics -global_routing

# Check antennas
set antenna_nets [check_antennas -report_file $build_dir/reports/6_groute_antenna.rpt]
puts "route: $antenna_nets antenna violations on global routes"
if {$antenna_nets > 0} {
    error "route: antenna violations on global routes"
}

# Judge the tree and repairs
report_clock_skew -digits 1 > $build_dir/reports/6_groute_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/6_groute_hold.rpt
stage_report 6_groute {core_clk cfg_clk adc_clk}
write_db $build_dir/6_groute.odb
puts "route: wrote $build_dir/6_groute.odb"

# Stop before a detailed route that cannot close
# Repairs on extracted wires recover only a few picoseconds, so detailed
# routing starts only when setup misses by less than a twentieth of the core
# period at global route.
set wns_floor [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
set wns [worst_slack -max]
if {$wns < $wns_floor} {
    error [format "route: setup WNS %.1f ps at global route is below %.1f ps" $wns $wns_floor]
}

# Route in detail
# The thread count is pinned, because the router's result depends on it.
lassign [split $route_layers -] bottom_layer top_layer
set_thread_count $route_threads
puts "route: detailed route on $bottom_layer to $top_layer"
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1

# Count the router's markers
set report [open $build_dir/reports/6_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $markers router DRC violations"

# Drop the keep-outs
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Save before extraction, which drops the router's patches
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
puts "route: wrote $build_dir/6_route.odb"
if {$markers > 0} {
    error "route: $markers router DRC violations left"
}

# Time on extracted wires
extract_wires $build_dir/6_route.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_route_limits.rpt
stage_report 6_route {core_clk cfg_clk adc_clk}
