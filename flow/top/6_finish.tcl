# Top finish

source flow/top/setup.tcl
source flow/common/stage_report.tcl
set flow_corners $repair_corners
load_stage 5_route
read_modes
set top_clocks {core_clk cfg_clk}

# Fill the rows
puts "finish: placing fill cells"
filler_placement $kit_fill_cells
source flow/common/supplies.tcl
check_placement -verbose

# Save and time on extracted wires
write_final_views 6_finish

# Keep this stage's netlist and wires for the flat timing of the chain heads,
# since the ECO writes the final ones again
file copy -force $build_dir/final.v $build_dir/6_finish.v
file copy -force $build_dir/final.spef $build_dir/6_finish.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/6_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_finish_limits.rpt
report_clock_skew -digits 1 > $build_dir/reports/6_finish_skew.rpt
stage_report 6_finish $top_clocks
