# Hand-off abstract and supply netlist

set level $::env(HANDOFF_LEVEL)
source flow/$level/settings.tcl
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
read_db $::env(HANDOFF_SOURCE)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Add the top's supply pins
# The lane's database has its landing pins already.
if {$level eq "top"} {
    source flow/handoff/supply_pins.tcl
}

# Write the netlist with supply connections for LVS
write_verilog -include_pwr_gnd $out_dir/$design.pg.v
puts "handoff: wrote $out_dir/$design.pg.v"
if {$level ne "top"} { exit }

# Write the abstract
# Every occupied layer is blocked over the whole die, so the chip reaches the
# top only at its pins.
set lef $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Find the rectangles of the die outside a set of holes, in slabs
# between their edges
proc die_less {width height holes} {
    set edges [list 0 $width]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set rects {}
    set edges [lsort -integer -unique $edges]
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
            if {$hole_x0 < $x1 && $hole_x1 > $x0} { lappend spans [list $hole_y0 $hole_y1] }
        }
        set y 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend rects [list $x0 $y $x1 $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $height} { lappend rects [list $x0 $y $x1 $height] }
    }
    return $rects
}

# Cut a box into the pieces outside a set of cuts
proc box_less {box cuts} {
    set pieces [list $box]
    foreach cut $cuts {
        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x0 >= $cut_x1 || $x1 <= $cut_x0 || $y0 >= $cut_y1 || $y1 <= $cut_y0} {
                lappend left $piece
                continue
            }
            if {$x0 < $cut_x0} { lappend left [list $x0 $y0 $cut_x0 $y1] }
            if {$x1 > $cut_x1} { lappend left [list $cut_x1 $y0 $x1 $y1] }
            set middle_x0 [expr {max($x0, $cut_x0)}]
            set middle_x1 [expr {min($x1, $cut_x1)}]
            if {$y0 < $cut_y0} { lappend left [list $middle_x0 $y0 $middle_x1 $cut_y0] }
            if {$y1 > $cut_y1} { lappend left [list $middle_x0 $cut_y1 $middle_x1 $y1] }
        }
        set pieces $left
    }
    return $pieces
}

# Collect the holes around every pin, by layer and net
# The clearance of 0.1 um holds the spacing and end-of-line rules next to a
# signal pin, as in the lane's abstract. The wide supply straps need the
# layer's spacing for their width and length, which is larger (1 um on M9).
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set holes {}
foreach term [$block getBTerms] {
    set net_name [[$term getNet] getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set short_side [expr {min([$box getDX], [$box getDY])}]
            set long_side [expr {max([$box getDX], [$box getDY])}]
            set clearance [expr {max(round(0.1 * $dbu), [[$box getTechLayer] getSpacing $short_side $long_side])}]
            dict lappend holes $layer [list $net_name \
                [list [expr {max(0, [$box xMin] - $clearance)}] [expr {max(0, [$box yMin] - $clearance)}] \
                    [expr {min($width, [$box xMax] + $clearance)}] [expr {min($height, [$box yMax] + $clearance)}]]]
        }
    }
}

# Keep the top's own wires blocked inside other nets' holes
# A wire of one net that ends within another pin's clearance stays in the
# blockage, less the holes of its own pins, so the chip's wire onto a pin
# keeps its end-of-line room.
set shape [odb::dbShape]
set kept {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            set boxes {}
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                lappend boxes [list [[$box getTechLayer] getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
            }
        } else {
            set boxes [list [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        }
        foreach item $boxes {
            lassign $item layer box
            if {![dict exists $holes $layer]} continue
            lassign $box x0 y0 x1 y1
            set own {}
            set inside 0
            foreach hole [dict get $holes $layer] {
                lassign $hole hole_net hole_box
                if {$hole_net eq [$net getName]} {
                    lappend own $hole_box
                    continue
                }
                lassign $hole_box hole_x0 hole_y0 hole_x1 hole_y1
                if {$x0 < $hole_x1 && $x1 > $hole_x0 && $y0 < $hole_y1 && $y1 > $hole_y0} { set inside 1 }
            }
            if {$inside} {
                foreach piece [box_less $box $own] { dict lappend kept $layer $piece }
            }
        }
    }
}

# Open the blockage of each pin layer at its pins
set handle [open $lef]
set text [read $handle]
close $handle
set to_um {value {string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .}}
set obs [string first "  OBS" $text]
dict for {layer layer_holes} $holes {
    set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $layer [apply $to_um $width] [apply $to_um $height]]
    set at [string first $whole $text $obs]
    if {$at < 0} { error "handoff: the $layer blockage of the abstract is not the whole die" }
    set rects [die_less $width $height [lmap hole $layer_holes { lindex $hole 1 }]]
    set wires [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : {}}]
    set lines [lmap rect [concat $rects $wires] {
        lassign $rect x0 y0 x1 y1
        format "     RECT  %s %s %s %s ;" [apply $to_um $x0] [apply $to_um $y0] [apply $to_um $x1] [apply $to_um $y1]
    }]
    set text [string replace $text $at [expr {$at + [string length $whole] - 1}] "    LAYER $layer ;\n[join $lines "\n"]\n"]
    puts "handoff: $layer blockage opened at [llength $layer_holes] pin shapes, [llength $wires] wire pieces kept"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "handoff: wrote $lef"
