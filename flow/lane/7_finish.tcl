# Lane finish

source flow/lane/settings.tcl
source flow/common/kit.tcl
source flow/common/stage_report.tcl
source flow/common/hooks.tcl
read_db $build_dir/6_route.odb
set flow_corners $repair_corners
source flow/common/libraries.tcl
read_modes
foreach sdc $repair_shift_sdc {
    read_sdc -mode shift $sdc
}

# Fill the rows
puts "finish: placing fill cells"
filler_placement $kit_fill_cells
source flow/common/supplies.tcl
check_placement -verbose

# Save and time on extracted wires
write_final_views 7_finish
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/7_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/7_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_finish_limits.rpt
report_clock_skew -digits 1 > $build_dir/reports/7_finish_skew.rpt
stage_report 7_finish {core_clk cfg_clk adc_clk}
