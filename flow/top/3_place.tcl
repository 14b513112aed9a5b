# Top placement

source flow/top/setup.tcl
source flow/common/scan.tcl
load_stage 2_pdn
set block [ord::get_db_block]

# Read constraints
read_sdc $func_sdc
set_dont_use $kit_dont_use
set_routing_layers -signal $route_layers

# Apply the tool's own placement settings
run_hook place

# Free the scan enable
# Functional mode holds scan_en and the chain inputs low. The flow leaves them
# free, so that the shift paths are timed and get their hold repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# Place a first time
global_placement -timing_driven -density $place_density -random_seed $place_seed -pad_left 1 -pad_right 1
puts "top: first placement done"

# Stitch the chains
scan_stitch $block $scan_chains $sync_first_stage $kit_port_buffer
source flow/common/supplies.tcl

# Place again with the chains
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed -pad_left 1 -pad_right 1
puts "top: placement with chains done"

# Buffer the ports and repair
# Ports held by case analysis get no buffer from buffer_ports. Sign-off wants
# a buffer at every port that switches, so the nets between the ports and
# their buffers are kept from repairs, which in the lane once folded a port
# buffer into logic and put inverters ahead of another. The buffers may still
# be sized, because the one of scan_en drives a net across the whole die.
buffer_ports
set input_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_inputs]] -filter "direction == input"] -filter "ref_name =~ BUF*"]
set output_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_outputs]] -filter "direction == output"] -filter "ref_name =~ BUF*"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $input_buffers -filter "direction == input"]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $output_buffers -filter "direction == output"]]
puts "top: nets of [llength $input_buffers] input and [llength $output_buffers] output buffers kept"
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/common/supplies.tcl
puts "top: slew, load, fanout and setup repaired"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "top: placed at %s, WNS %.1f ps, TNS %.1f ps" $flow_corner $wns $tns]
report_wns
report_tns
report_design_area

save_stage 3_place
write_def $build_dir/place.def
write_verilog $build_dir/place.v
