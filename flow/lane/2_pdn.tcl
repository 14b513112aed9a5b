# Lane power grid

source flow/lane/settings.tcl
source flow/common/kit.tcl
read_db $build_dir/1_floorplan.odb
source flow/common/supplies.tcl

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Rails and straps
# pdngen counts strap offsets from the core edge to the strap's centre, so
# the die positions of the landing grid are converted here.
set vdd_x [dict get $strap_x VDD]
set vss_x [dict get $strap_x VSS]
set first_x [expr {$vdd_x - $core_x0}]
while {$first_x < 0} {
    set first_x [expr {$first_x + $strap_pitch}]
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$vss_x - $vdd_x - $strap_width}] -offset $first_x
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
puts "pdn: building rails and M5 straps"
pdngen -dont_add_pins

# Collect the straps of each supply
proc strap_boxes {net layer_name} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend boxes $box
        }
    }
    return $boxes
}

# Landing pins
# The supply pins are short M5 shapes only where the top's via stacks land,
# so that the lane's own IR analysis counts the drop along its straps.
set m5 [[$block getTech] findLayer M5]
set half [expr {$landing_length / 2}]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set term [$block findBTerm $supply]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $supply]
    }
    $term setIoType INOUT
    $term setSigType [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
    $term setSpecial
    set count 0
    foreach box [strap_boxes $net M5] {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        for {set y [dict get $landing_y $supply]} {$y * $dbu <= $y1} {set y [expr {$y + $landing_pitch}]} {
            set pin_y0 [expr {round(($y - $half) * $dbu)}]
            set pin_y1 [expr {round(($y + $half) * $dbu)}]
            if {$pin_y0 < $y0 || $pin_y1 > $y1} continue
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $m5 $x0 $pin_y0 $x1 $pin_y1
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    puts "pdn: $supply has $count landing pins"
    if {$count == 0} {
        error "pdn: no landing pin on $supply"
    }
}

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
puts "pdn: wrote $build_dir/2_pdn.odb"
