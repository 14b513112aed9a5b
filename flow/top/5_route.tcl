# Top routing

source flow/top/setup.tcl
source flow/common/stage_report.tcl
set flow_corners $repair_corners
load_stage 4_cts
read_modes
set_dont_use $kit_dont_use
set top_clocks {core_clk cfg_clk}

# Tool settings of this stage
run_hook top/route

# Route globally
# The router stops on overflow, so a congested placement never reaches the
# detailed router.
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
puts "route: global route"
global_route -verbose -guide_file $build_dir/5_route.guide \
    -congestion_report_file $build_dir/reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
stage_report 5_groute_first $top_clocks

# Repair on global routes
puts "route: repairing on global routes"
global_route -start_incremental
repair_design {*}$limit_margins
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_groute_congestion.rpt
source flow/common/supplies.tcl
estimate_parasitics -global_routing

# Check antennas
set antenna_nets [check_antennas -report_file $build_dir/reports/5_groute_antenna.rpt]
puts "route: $antenna_nets antenna violations on global routes"
if {$antenna_nets > 0} {
    error "route: antenna violations on global routes"
}

# Judge the tree and repairs
report_clock_skew -digits 1 > $build_dir/reports/5_groute_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/5_groute_hold.rpt
stage_report 5_groute $top_clocks
save_stage 5_groute

# Stop before a long detailed route that cannot close
# A setup miss beyond a twentieth of the core period at global route is not
# mended by the repairs that follow.
set wns_floor [expr {-0.05 * 740.7}]
set wns [worst_slack -max]
if {$wns < $wns_floor} {
    error [format "route: setup WNS %.1f ps at global route is below %.1f ps" $wns $wns_floor]
}

# Route in detail
# The thread count is pinned, because the router's result depends on it.
lassign [split $route_layers -] bottom_layer top_layer
set_thread_count $route_threads
puts "route: detailed route on $bottom_layer to $top_layer with $route_threads threads"
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1

# Count the router's markers
set markers 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
    set report [open $build_dir/reports/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $markers router DRC violations"

# Save before extraction, which drops the router's patches
save_stage 5_route
if {$markers > 0} {
    error "route: $markers router DRC violations left"
}

# Time on extracted wires
extract_wires $build_dir/5_route.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_route_limits.rpt
stage_report 5_route $top_clocks
