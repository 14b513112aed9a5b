# Top power grid

source flow/top/setup.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# Find the landing grid
# Every lane shares one origin height, so one set of rows serves all four.
set lane [$block findInst u_lane0]
set lane_y [um [lindex [$lane getLocation] 1]]
set landing_vdd [dict get $landing_y VDD]
set landing_gap [expr {[dict get $landing_y VSS] - $landing_vdd}]
puts [format "top: lane supply rows from y = %.3f um, every %.1f um, VSS %.1f um above VDD" \
    [expr {$lane_y + $landing_vdd}] $landing_pitch $landing_gap]

# Connect supplies
source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bump array
# Bumps of 16 um sit on a 30 um checkerboard centred on the die, VDD where the
# row and column numbers add up even, so the nearest bumps of one rail lie
# 42 um apart on the diagonal.
set bump_pitch 30.0
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts [format "top: %d x %d bumps from (%.3f, %.3f), pitch %.1f um" $bump_columns $bump_rows $bump_x0 $bump_y0 $bump_pitch]

# Build the core grid
# Rails on M1 and M2, straps on M5 and M6 for the cells, M7 to reach M8, and
# M8 and M9 from the bumps. M8 runs on the lanes' supply rows. M9 straps are
# 10 um apart per rail and placed so that every bump covers two of its own.
# An offset places a strap's centre line.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$landing_gap - 0.288}] -pitch $landing_pitch \
    -offset [expr {$lane_y + $landing_vdd - $core_y}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 - 0.544}] -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$landing_gap - 1.6}] -pitch $landing_pitch \
    -offset [expr {$lane_y + $landing_vdd - $core_y}]
set m9_offset [expr {fmod($bump_x0 - 2.5 - $core_x, 10.0)}]
if {$m9_offset < 0} { set m9_offset [expr {$m9_offset + 10.0}] }
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {5.0 - 1.6}] -pitch 10.0 -offset $m9_offset

# Join the layers
# Stock via arrays between M6 and M7 break the V6 spacing rule, and those
# between M8 and M9 the wide-metal rule, so their cuts are spread to pitches
# that have passed the kit's deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs
# Their supply pins are M4 strips across the whole macro. Straps of M5 cross
# every strip and climb to the M8 straps through via stacks, as at the lanes,
# because each SRAM draws about 8 mA and the core's thin M5 straps alone left
# a corner-turn buffer 50 mV low. The straps keep 0.5 um from the macro's
# edges, so that the router still reaches the signal pins on either side,
# and pdngen draws every strap that starts inside the macro, so each master
# takes the offset that ends its last strap in time. A stack takes at most
# six rows of cuts, because its M6 pad may be at most 0.64 um tall. The
# grid's halo stays just inside the rows' halo, because pdngen refuses one
# that reaches a row.
foreach {master offset} {fakeram_256x64 0.78 fakeregfile_64x64 1.1} {
    define_pdn_grid -name sram_$master -macro -cells $master -voltage_domains CORE \
        -halo [list [expr {$macro_halo_x - 0.08}] [expr {$macro_halo_y - 0.04}]]
    add_pdn_stripe -grid sram_$master -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset $offset
    add_pdn_connect -grid sram_$master -layers {M4 M5}
    add_pdn_connect -grid sram_$master -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
}

# Land on the lanes
# A stacked via joins each lane supply pin to the M8 strap above it. The pin
# lies wholly under its strap, so a stack takes at most six rows of cuts, as
# over the SRAMs: a full column left the last V7 cut no enclosure at the
# pin's ends and an M6 pad taller than 0.64 um.
define_pdn_grid -name lanes -macro -cells rxfe_lane -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6

pdngen

# Count the vias
set vias 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { incr vias }
        }
    }
}
puts "top: $vias vias in the grid"

# Write the bump sources
# Each bump feeds every M9 strap of its rail that runs under its pad, at a
# point every 2 um along the part of the strap that the pad covers. The
# points are taken from the straps as built, so each lies on its net's wire.
# The list goes to sign-off's power sources.
set pad_half [expr {$bump_pad / 2.0}]
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set points {}
    set fed 0
    for {set row 0} {$row < $bump_rows} {incr row} {
        for {set column 0} {$column < $bump_columns} {incr column} {
            set rail [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            if {$rail ne $net} continue
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            set bump_points 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {abs(($x0 + $x1) / 2.0 - $x) > $pad_half} continue
                set low [expr {max($y0, $y - $pad_half) + 1.0}]
                set high [expr {min($y1, $y + $pad_half) - 1.0}]
                for {set point_y $low} {$point_y <= $high} {set point_y [expr {$point_y + 2.0}]} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] $point_y]
                    incr bump_points
                }
            }
            if {$bump_points == 0} { error [format "top: the %s bump at (%.3f, %.3f) covers no strap of its rail" $net $x $y] }
            incr fed
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "top: $fed bumps feed $net at [llength $points] points"
}
close $sources
puts "top: wrote $build_dir/power_sources.toml"

save_stage 2_pdn
