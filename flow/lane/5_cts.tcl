# Lane clock trees

source flow/lane/settings.tcl
source flow/common/kit.tcl
source flow/common/stage_report.tcl
source flow/common/hooks.tcl
read_db $build_dir/4_place.odb
set flow_corners $repair_corners
source flow/common/libraries.tcl
read_sdc $func_sdc
foreach sdc $repair_sdc {
    read_sdc $sdc
}
set_dont_use $kit_dont_use

# Tool settings of this stage
set cts_extra_args {}
run_hook cts

# Find the clock roots
# Each functional clock enters through its root mux, whose output feeds every
# register of that clock. The tree builder starts from the clock ports and
# balances the eight row clock gates of the filter against the free branches.
# The muxes take the clock buffers' LVT and are then kept from the builder,
# because a copy of one would put its own buffers on the way from scan_clk.
foreach clock {core_clk cfg_clk adc_clk} {
    set mux_pins [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    set mux [get_cells -of_objects $mux_pins]
    replace_cell $mux [string map {_R _L} [get_property $mux ref_name]]
    set_dont_touch $mux
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    puts "cts: $clock enters at [get_full_name $mux], $sinks register clock pins"
}
set row_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "cts: [llength $row_gates] row clock gates"

# Keep trunks on the upper layers
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# Build the trees
puts "cts: building trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$cts_extra_args

# Take the root buffer off the cfg_clk port
# The tree builder puts a buffer between the port and the root mux, which
# drives that one pin. The top's own clock buffer at the lane's pin drives
# the mux as well, and the 20 ps or so of the extra buffer count into every
# cfg_clk insertion delay, which the top's budget cannot spare.
set block [ord::get_db_block]
set cfg_mux [$block findInst u_cfg_mux.u_mux]
set mux_input [$cfg_mux findITerm A1]
set root_buffer [$block findInst [get_full_name [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects [get_pins u_cfg_mux.u_mux/A1]] -filter "direction == output"]]]]
set port_net [[$block findBTerm cfg_clk] getNet]
if {[[$root_buffer findITerm A] getNet] ne $port_net} {
    error "cts: the cfg_clk root mux is not one buffer away from the port"
}
set buffer_net [$mux_input getNet]
unset_dont_touch [get_cells u_cfg_mux.u_mux]
odb::dbInst_destroy $root_buffer
$mux_input connect $port_net
odb::dbNet_destroy $buffer_net
set_dont_touch [get_cells u_cfg_mux.u_mux]
puts "cts: cfg_clk root mux driven from the port"

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build_dir/reports
report_cts -out_file $build_dir/reports/5_cts_tree.rpt
stage_report 5_cts_tree {core_clk cfg_clk adc_clk}

# Move port budgets to the mean arrival
read_modes
estimate_parasitics -placement

# Repair limits, setup and hold
puts "cts: repairing limits"
repair_design
puts "cts: repairing setup and hold"
repair_timing -setup -hold -hold_margin $hold_margin

# Legalize
puts "cts: detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/common/supplies.tcl

# Report and save
report_clock_skew -digits 1 > $build_dir/reports/5_cts_skew.rpt
report_clock_latency -digits 1 > $build_dir/reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_cts_limits.rpt
stage_report 5_cts {core_clk cfg_clk adc_clk}

write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"
