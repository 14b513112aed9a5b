# Top floorplan

source flow/top/setup.tcl
source flow/common/scan.tcl

# Read the design
read_top_lefs
read_top_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value step} { format %.3f [expr {round($value / $step) * $step}] }

# Find the macros
set lanes {}
set banks {}
set ctrams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        rxfe_lane {
            regexp {u_lane(\d)} $name -> index
            dict set lanes $index $inst
        }
        fakeram_256x64 {
            regexp {(\d+)} $name -> index
            dict set banks $index $inst
        }
        fakeregfile_64x64 {
            regexp {(\d+)} $name -> index
            dict set ctrams $index $inst
        }
    }
}
puts "top: [dict size $lanes] lanes, [dict size $banks] frame banks, [dict size $ctrams] corner-turn buffers"
if {[dict size $lanes] != 4 || [dict size $banks] != 16 || [dict size $ctrams] != 4} {
    error "top: the netlist does not hold the planned macros"
}

set lane_master [[dict get $lanes 0] getMaster]
set bank_master [[dict get $banks 0] getMaster]
set ctram_master [[dict get $ctrams 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set ctram_width [um [$ctram_master getWidth]]
puts "top: lane $lane_width x $lane_height um, frame bank $bank_width x $bank_height um"

# Swap in scan flops
# The swap comes first, because the scan flops' area sets the channels.
scan_swap $block scan_en $scan_keep_out

# Measure the cells
# Taps are allowed for at 3% of the cell area until they are placed.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set needed_area [expr {$cell_area * 1.03 / $core_utilization}]
puts [format "top: %.1f um2 of cells need %.1f um2 of rows at %.0f%%" $cell_area $needed_area [expr {100 * $core_utilization}]]

# Set the outline
# The sizes below are derived in the floorplan document. The lanes fix the
# width. The band above them holds a routing gap, the SRAM row and a strip
# of rows along the north edge for the uplink pins.
set site_width 0.054
set row_height 0.27
set margin $core_margin
set lane_channel 9.72
set lane_inset 0.54
set capture_gap 1.08
set uplink_strip 1.62
set halo_x $macro_halo_x
set halo_y $macro_halo_y
set track 0.048

set lane_pitch [expr {ceil(($lane_width + $lane_channel) / $track - 1e-6) * $track}]
set lane_y [snap $margin $track]
set lane_x0 [snap [expr {$margin + $lane_inset}] $track]
set lane_top [expr {$lane_y + $lane_height}]
set sram_y [snap [expr {$lane_top + $capture_gap}] $track]
set core_width [expr {$lane_x0 - $margin + 3 * $lane_pitch + $lane_width + $lane_inset}]
set core_height [expr {$sram_y + $bank_height + $uplink_strip - $margin}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "top: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks

# Size the SRAM channels
# Each of the ten channels faces two pin edges and carries that column's
# logic. The rows in the centre gap and the north strip count first, and the
# channels take the rest of the area that the cells need, but never less
# than 4.8 um, which leaves room for the SRAM inputs' hold buffers.
set centre_gap [expr {$lane_pitch - $lane_width}]
set core_top [expr {$margin + $core_height}]
set fixed_area [expr {($centre_gap - 2 * $halo_x) * ($bank_height + 2 * $halo_y)
                      + $core_width * ($core_top - $sram_y - $bank_height - $halo_y)}]
set channel [expr {($needed_area - $fixed_area) / (10 * ($bank_height + 2 * $halo_y)) + 2 * $halo_x}]
set channel [expr {max(4.8, min(12.0, $channel))}]
set channel [expr {ceil($channel / $track) * $track}]
puts [format "top: SRAM channels %.3f um" $channel]

# Place the lanes
# Each lane sits on the south edge of the core, under its converter pins. Its
# origin goes on the 48 nm grid of M4 and M5, so that its pins lie on the
# top's tracks.
set lane_x {}
foreach index {0 1 2 3} {
    set x [format %.3f [expr {$lane_x0 + $index * $lane_pitch}]]
    lappend lane_x $x
    place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $lane_y] -orientation R0 -exact
    puts "top: u_lane$index at $x $lane_y"
}

# Place the SRAM row
# Every lane has a column above it: two pairs of frame banks (slot 0 at the
# lane's outer edge, then slot 1) and its corner-turn buffer. Lanes 0 and 2
# build their column eastward from their west edge, lanes 1 and 3 westward
# from their east edge, so the corner-turn buffers of lanes 0 and 1 (and of 2
# and 3) meet over the channel between the lanes. Each pair is mirrored so
# that both pin edges face one channel. What the column leaves over goes into
# the two gaps behind the pairs.
proc place_sram {inst x orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $::sram_y] -orientation $orientation
    set box [$inst getBBox]
    puts [format "top: %s %s at %.3f %.3f" [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}

set pair_width [expr {2 * $bank_width + $channel}]
set gaps {}
foreach index {0 1 2 3} {
    set x0 [lindex $lane_x $index]
    set slot0 [list [dict get $banks [expr {4 * $index}]] [dict get $banks [expr {4 * $index + 1}]]]
    set slot1 [list [dict get $banks [expr {4 * $index + 2}]] [dict get $banks [expr {4 * $index + 3}]]]
    if {$index % 2 == 0} {
        set middle [expr {($x0 + $lane_width + [lindex $lane_x [expr {$index + 1}]]) / 2}]
        set ctram_x [expr {$middle - $channel / 2 - $ctram_width}]
        set gap [expr {($ctram_x - $x0 - 2 * $pair_width) / 2}]
        set x $x0
        foreach pair [list $slot0 $slot1] {
            place_sram [lindex $pair 0] $x MY
            place_sram [lindex $pair 1] [expr {$x + $bank_width + $channel}] R0
            lappend gaps [expr {$x + $pair_width}] [expr {$x + $pair_width + $gap}]
            set x [expr {$x + $pair_width + $gap}]
        }
        place_sram [dict get $ctrams $index] $ctram_x MY
    } else {
        set middle [expr {([lindex $lane_x [expr {$index - 1}]] + $lane_width + $x0) / 2}]
        set ctram_x [expr {$middle + $channel / 2}]
        set gap [expr {($x0 + $lane_width - $ctram_x - $ctram_width - 2 * $pair_width) / 2}]
        set x [expr {$x0 + $lane_width}]
        foreach pair [list $slot0 $slot1] {
            place_sram [lindex $pair 0] [expr {$x - $bank_width}] R0
            place_sram [lindex $pair 1] [expr {$x - $pair_width}] MY
            lappend gaps [expr {$x - $pair_width - $gap}] [expr {$x - $pair_width}]
            set x [expr {$x - $pair_width - $gap}]
        }
        place_sram [dict get $ctrams $index] $ctram_x R0
    }
    puts [format "top: column %d gaps %.3f um" $index $gap]
    if {$gap < 0} { error "top: column $index does not fit over its lane" }
}

foreach inst [concat [dict values $lanes] [dict values $banks] [dict values $ctrams]] {
    $inst setPlacementStatus FIRM
}

# Keep the clock unit in the centre gap
# Its root muxes, divider and root gates sit between the columns of lanes 1
# and 2, just above the lanes' clock pins, so that both trees branch evenly
# to the four lanes and the frame buffer. The placer keeps other cells out of
# the region, so it takes only the lowest 10.8 um of the gap.
set gap_x1 [expr {[lindex $lane_x 1] + $lane_width}]
set gap_x2 [lindex $lane_x 2]
set clock_unit_height 10.8
set region [odb::dbRegion_create $block clock_unit]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($gap_x1 * $dbu)}] [expr {round($sram_y * $dbu)}] \
    [expr {round($gap_x2 * $dbu)}] [expr {round(($sram_y + $clock_unit_height) * $dbu)}]
set group [odb::dbGroup_create $region clock_unit]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_clk_rst.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "top: %d clock unit cells fenced between x = %.3f and %.3f um" $members $gap_x1 $gap_x2]

# Cut rows out of a rectangle
# Rows are split around it, so that no cell or tap lands there.
proc cut_rows_in {x1 y1 x2 y2} {
    global block dbu
    set x1 [expr {round($x1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set y2 [expr {round($y2 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set sites [expr {($x1 - $left) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $sites $step
        }
        set start [expr {$left + int(ceil(double($x2 - $left) / $step)) * $step}]
        set sites [expr {($right - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $sites $step
        }
    }
}

# Clear the plain channels
# The lane row, the channels between lanes, the gaps behind the SRAM pairs
# and the space above the corner-turn buffers carry only wires.
cut_rows_in $margin $margin [expr {$margin + $core_width}] [expr {$lane_top + $halo_y}]
foreach {x1 x2} $gaps {
    cut_rows_in $x1 $sram_y $x2 [expr {$sram_y + $bank_height}]
}
foreach inst [dict values $ctrams] {
    set box [$inst getBBox]
    cut_rows_in [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] [expr {$sram_y + $bank_height}]
}

# Cut rows and place taps
# The halos keep cells off the SRAM edges and leave room for the pin access.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Report utilization
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "top: %.1f um2 of cells and taps on %.1f um2 of rows, utilization %.1f%%" \
    $used $row_area [expr {100 * $used / $row_area}]]

# Place the pins
# Converter pins go straight under the lane pin on the same net, on M5.
set pin_depth 0.2
foreach index {0 1 2 3} {
    set lane [dict get $lanes $index]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match adc_* [[$iterm getMTerm] getName]]} continue
        foreach bterm [$net getBTerms] {
            lassign [$iterm getAvgXY] found x y
            place_pin -pin_name [$bterm getName] -layer M5 -location [list [um $x] [expr {$pin_depth / 2}]] \
                -pin_size [list 0.024 $pin_depth]
        }
    }
}

# Put the uplink on the north edge, centred
set centre [expr {$die_width / 2}]
set uplink [get_ports {up_data[*] up_half[*] up_valid up_last up_ready}]
set_io_pin_constraint -pin_names $uplink \
    -region [format "top:%.2f-%.2f" [expr {$centre - $uplink_span / 2}] [expr {$centre + $uplink_span / 2}]]

# Put core_clk on the north edge, over the clock unit
# The root mux sits in the centre gap just above the lanes, so a pin straight
# above it keeps the port's wire short. On the west edge that wire took some
# 100 ps at SS, which counts into every core_clk and cfg_clk insertion delay.
# The pin lies on an M5 track (0.012 um offset, 0.048 um pitch).
set clock_x [expr {0.012 + round((($gap_x1 + $gap_x2) / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
puts [format "top: core_clk at x = %.3f um on the north edge" $clock_x]

# Put the register port, resets, window and scan on the west edge
set west [get_ports {core_rst_n cfg_rst_n cfg_phase rx_window s_axil_* scan_*}]
set_io_pin_constraint -pin_names $west \
    -region [format "left:%.2f-%.2f" [expr {$lane_top + 1}] [expr {$die_height - 1}]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
