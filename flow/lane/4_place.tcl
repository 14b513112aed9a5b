# Lane placement

source flow/lane/settings.tcl
source flow/common/kit.tcl
read_db $build_dir/3_scan.odb
source flow/common/libraries.tcl
read_sdc $func_sdc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Apply the tool's own placement settings
source flow/common/hooks.tcl
run_hook place

# Buffer the ports
buffer_ports
source flow/common/supplies.tcl

# Place for timing
puts "place: timing-driven global placement"
global_placement -timing_driven -density $place_density -random_seed $place_seed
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
