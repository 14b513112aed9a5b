# Lane placement

source flow/lane/settings.tcl
source flow/common/kit.tcl
read_db $build_dir/3_scan.odb
source flow/common/libraries.tcl
read_sdc $func_sdc
foreach sdc $repair_sdc {
    read_sdc $sdc
}
set_dont_use $kit_dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Apply the tool's own placement settings
source flow/common/hooks.tcl
run_hook place

# Buffer the ports
# Sign-off wants a buffer at every port that switches. Repairs once folded
# an input's buffer into an AND gate and put an inverter pair between
# another port and its buffer, so the port buffers and the nets between
# them and the ports are kept. Repairs still buffer the nets behind them.
buffer_ports
source flow/common/supplies.tcl
set input_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_inputs]] -filter "direction == input"] -filter "ref_name =~ BUF*"]
set output_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_outputs]] -filter "direction == output"] -filter "ref_name =~ BUF*"]
set_dont_touch $input_buffers
set_dont_touch $output_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $input_buffers -filter "direction == input"]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $output_buffers -filter "direction == output"]]
puts "place: [llength $input_buffers] input and [llength $output_buffers] output buffers kept, with their port nets"

# Keep repairs off the shift clock
# The scan clock reaches the three root muxes over one net behind its port
# buffer. A repair buffer there delays every tree in shift mode, the
# converter's by most, so the net is held as it is.
set scan_port_net [get_nets -of_objects [get_ports scan_clk]]
set scan_buffer [get_cells -of_objects [get_pins -of_objects $scan_port_net -filter "direction == input"]]
set scan_clock_net [get_nets -of_objects [get_pins -of_objects $scan_buffer -filter "direction == output"]]
set scan_loads [get_cells -of_objects [get_pins -of_objects $scan_clock_net -filter "direction == input"]]
if {[llength $scan_buffer] != 1 || [llength $scan_loads] != 3} {
    error "place: the scan clock's port buffer should drive the three root muxes"
}
set_dont_touch $scan_port_net
set_dont_touch $scan_clock_net
puts "place: [get_full_name $scan_clock_net] to [join [lmap cell $scan_loads {get_full_name $cell}] {, }] kept from repairs"

# Place for timing
puts "place: timing-driven global placement"
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Put the input port buffers at their pins
# A buffer that placement pulls toward its loads leaves a wire behind the
# pin, which the lane's view counts into the pin's load and slew limit.
if {$port_buffers_at_pins} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set die [$block getDieArea]
    foreach buffer $input_buffers {
        set port [get_ports -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] > ([$die yMax] / 2) ? [$die yMax] - 3 * $row_height : 2 * $row_height}]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setLocation $x $y
    }
    puts "place: [llength $input_buffers] input buffers moved to their pins"
}
estimate_parasitics -placement

# Repair slew, load and fanout
puts "place: repairing limits"
repair_design
puts [format "place: after limit repair, WNS %.1f ps" [worst_slack -max]]

# Repair setup
# Placement leaves some weak scan flops driving long wires. They are sized
# here, so that the clock tree starts from a placement that meets setup.
puts "place: repairing setup"
repair_timing -setup
source flow/common/supplies.tcl

# Legalize
puts "place: detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
# Cells and area leave the taps out, and utilization counts them as sign-off does.
set cells 0
set scan_flops 0
set area 0.0
set tap_area 0.0
set dbu [[$block getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set tap_area [expr {$tap_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($area + $tap_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set summary [format "cells %d\nscan_flops %d\ncell_area_um2 %.1f\nutilization_pct %.1f\nwns_ps %.1f\ntns_ps %.1f" \
    $cells $scan_flops $area $utilization [worst_slack -max] [total_negative_slack -max]]
puts "place: [string map {"\n" ", "} $summary]"
set report [open $build_dir/reports/4_place.txt w]
puts $report $summary
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/4_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $build_dir/reports/4_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/4_place_limits.rpt
report_tns
report_wns

write_db $build_dir/4_place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
puts "place: wrote $build_dir/4_place.odb and $build_dir/place.def"
