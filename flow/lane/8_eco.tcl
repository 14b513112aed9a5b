# Lane timing ECO

source flow/lane/settings.tcl
source flow/common/kit.tcl
source flow/common/stage_report.tcl
source flow/common/hooks.tcl
read_db $build_dir/7_finish.odb
set flow_corners $repair_corners
source flow/common/libraries.tcl
read_modes
foreach sdc $repair_shift_sdc {
    read_sdc -mode shift $sdc
}
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Tool settings of this stage
run_hook eco

# Time the routed design
extract_wires $build_dir/8_eco_before.spef
stage_report 8_eco_before {core_clk cfg_clk adc_clk}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {VIOLATED} $limits]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations" $setup_wns $hold_wns $limit_misses]
if {$setup_wns >= 0 && $hold_wns >= 0 && $limit_misses == 0} {
    puts "eco: nothing to repair"
    write_final_views 8_eco
    stage_report 8_eco {core_clk cfg_clk adc_clk}
    exit
}

# Open the routed design for edits
source flow/common/eco.tcl
eco_open $block

# Repair only what fails
# Hold repair runs only on a real miss, because it would otherwise pad every
# end that meets hold within the margin.
if {$limit_misses > 0} {
    puts "eco: repairing limits"
    repair_design
}
if {$setup_wns < 0} {
    puts "eco: repairing setup"
    repair_timing -setup
}
if {$hold_wns < 0} {
    puts "eco: repairing hold"
    repair_timing -hold -hold_margin $hold_margin
}

# Legalize, route the changed nets again and fill
eco_close $block 8_eco
write_final_views 8_eco
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_limits.rpt
stage_report 8_eco {core_clk cfg_clk adc_clk}
