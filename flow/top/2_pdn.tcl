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
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$landing_gap - 0.288}] -pitch $landing_pitch \
    -offset [expr {$lane_y + $landing_vdd - 0.144 - $core_y}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.8 - 0.544}] -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$landing_gap - 1.6}] -pitch $landing_pitch \
    -offset [expr {$lane_y + $landing_vdd - 0.8 - $core_y}]
set m9_offset [expr {fmod($bump_x0 - 2.5 - 0.8 - $core_x, 10.0)}]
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
# Their supply pins are M4 strips across the whole macro. The core's M5
# straps cross them, and vias join the two. The grid's halo stays just inside
# the rows' halo, because pdngen refuses one that reaches a row.
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list [expr {$macro_halo_x - 0.08}] [expr {$macro_halo_y - 0.04}]]
add_pdn_connect -grid srams -layers {M4 M5}

# Land on the lanes
# A stacked via joins each lane supply pin to the M8 strap above it.
define_pdn_grid -name lanes -macro -cells rxfe_lane -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.08 0.08}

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
# Each bump feeds the grid at three heights on every M9 strap of its rail
# under its pad. The list goes to sign-off's power sources.
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    for {set row 0} {$row < $bump_rows} {incr row} {
        for {set column 0} {$column < $bump_columns} {incr column} {
            set rail [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            if {$rail ne $net} continue
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            foreach strap {-7.5 -2.5 2.5 7.5} {
                set strap_net [expr {$strap == -2.5 || $strap == 7.5 ? "VDD" : "VSS"}]
                if {$strap_net ne $net} continue
                foreach dy {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "top: [llength $points] source points on $net"
}
close $sources
puts "top: wrote $build_dir/power_sources.toml"

save_stage 2_pdn
