# Lane floorplan

source flow/lane/settings.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl

# Read the netlist
puts "floorplan: reading $netlist"
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc $func_sdc

# Measure the cells with their scan flops
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}
set scan_area [scan_extra_area $block]
puts [format "floorplan: %d cells, %.1f um2, %.1f um2 more with scan" $cell_count $cell_area $scan_area]

# Size the core
# Taps stand every two tap distances in a row, plus one at each end.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $kit_tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
if {[info exists core_rows]} {
    set sites $core_sites
    set rows $core_rows
} else {
    set core_area [expr {($cell_area + $scan_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
    set tap_total [expr {$taps_per_row * $tap_area * ($core_width * $core_aspect / $row_height)}]
    set core_area [expr {($cell_area + $scan_area + $tap_total) / $core_utilization}]
    set sites [expr {int(ceil(sqrt($core_area / $core_aspect) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_tracks

# Place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Place pins
if {[info exists pin_source_def]} {
    source flow/lane/pins_from_def.tcl
} else {
# The converter pins face the top's converter pins on the south edge, in bus
# order over the middle of the edge with the clock and controls at the centre,
# so that the top can put each of its pins straight below. Every other port
# faces the top's logic on the middle of the north edge.
set adc_bits [lsort -dictionary [lmap port [get_ports adc_data*] { get_full_name $port }]]
set south_ports [concat [lrange $adc_bits 0 47] {adc_sync adc_clk adc_rst_n} [lrange $adc_bits 48 end]]
set south_x0 [expr {$die_width * (1 - $south_span) / 2}]
set south_pitch [expr {$die_width * $south_span / ([llength $south_ports] - 1)}]
set position 0
foreach name $south_ports {
    place_pin -pin_name $name -layer $pin_layer_vertical -force_to_die_boundary \
        -location [list [expr {$south_x0 + $position * $south_pitch}] 0]
    incr position
}
set north_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $south_ports} {
        lappend north_ports $name
    }
}
set north_x0 [expr {$die_width * (1 - $north_span) / 2}]
set north_x1 [expr {$die_width - $north_x0}]
puts "floorplan: [llength $south_ports] pins south, [llength $north_ports] pins north"
set_io_pin_constraint -pin_names $north_ports -region top:$north_x0-$north_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
set_routing_layers -signal $route_layers

# Report and save
set taps 0
set tap_used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_used [expr {$tap_used + $tap_area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $scan_area + $tap_used) / ($core_width * $core_height)}]
puts [format "floorplan: %d taps, utilization with scan %.1f%%" $taps $utilization]
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.odb"
