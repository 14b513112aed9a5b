# Lane abstract views

source flow/lane/settings.tcl
source flow/common/kit.tcl
set flow_corner $::env(VIEW_CORNER)
read_db $::env(VIEW_SOURCE)
source flow/common/libraries.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Drop the port drivers for the timing model
# write_timing_model counts an input's driving cell into every arc, and the
# top times its own drivers, so the views are read from a copy without them.
# Each mode gets views of its own. The shift views carry the chains: the
# functional ones hold scan_en at 0, so a chain's head and tail have no arc
# at the lane's pins there, and the top would time its shift paths into the
# lane without the lane's scan clock latency.
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
switch -- $view_mode {
    func { set mode_sdc $func_sdc; set view_name $flow_corner }
    shift { set mode_sdc $shift_sdc; set view_name shift_$flow_corner }
    default { error "views: VIEW_MODE must be func or shift, not $view_mode" }
}
set source [open $mode_sdc]
set lines [split [read $source] "\n"]
close $source
set views_sdc $views_dir/rxfe_lane.$view_name.sdc
set copy [open $views_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

# Time the clocks through the tree once it is built, and routed wires by
# extraction
set view_stage $::env(VIEW_STAGE)
set ::clock_tree_built [expr {$view_stage ne "placed"}]
read_sdc $views_sdc
if {$view_stage eq "routed"} {
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $views_dir/$design.$view_name.spef
    read_spef $views_dir/$design.$view_name.spef
} else {
    estimate_parasitics -placement
}

# Write the Liberty view of this corner
puts "views: timing model of the $view_mode mode at the $flow_corner corner"
write_timing_model -library_name rxfe_lane_$view_name -cell_name $design $views_dir/${design}_$view_name.lib

# Check the pulse widths of the view
# A view written with ideal clocks gave core_clk a minimum pulse width of
# 24.7 ns, which fails every pulse-width check at the top, so no clock pin
# of a view may ask for more than half of its clock's period.
set periods {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set periods [get_full_name $source] [get_property $clock period]
    }
}
set handle [open $views_dir/${design}_$view_name.lib]
set text [read $handle]
close $handle
set pattern {related_pin : "([^"]+)";\s*timing_type : min_pulse_width;\s*rise_constraint\([^)]*\) \{\s*values\("([^"]*)"\);\s*\}\s*fall_constraint\([^)]*\) \{\s*values\("([^"]*)"\)}
set checked 0
foreach {match pin rise fall} [regexp -all -inline $pattern $text] {
    if {![dict exists $periods $pin]} continue
    set widest [tcl::mathfunc::max {*}[split "$rise,$fall" ,]]
    set half [expr {[dict get $periods $pin] / 2.0}]
    puts [format "views: %s needs a pulse of %.1f ps, half its period is %.1f ps" $pin $widest $half]
    if {$widest > $half} {
        error "views: the minimum pulse width of $pin is over half its period"
    }
    incr checked
}
if {$checked == 0} {
    error "views: no pulse width of a clock pin found in the view"
}

# Write the LEF once
# Every layer up to M5 is blocked over the whole lane, so the top routes
# across it on M6 and M7 alone and reaches the lane only at its pins.
if {$view_mode eq "func" && $flow_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"
}

# Open the pins in the M5 blockage
# The blockage over the whole lane also covers the pins, so the top's wires
# and via stacks that reach them count as shorts against it. It is written
# again as the die less every M5 pin and a clearance around it, which holds
# the spacing and end-of-line rules of M5. The rectangles are found in
# slabs between the pins' edges along x.
if {$view_mode eq "func" && $flow_corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set clearance [expr {round(0.1 * $dbu)}]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set holes {}
    set hole_nets {}
    set pin_holes {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                set hole [list [expr {max(0, [$box xMin] - $clearance)}] [expr {max(0, [$box yMin] - $clearance)}] \
                    [expr {min($width, [$box xMax] + $clearance)}] [expr {min($height, [$box yMax] + $clearance)}]]
                lappend holes $hole
                dict lappend pin_holes [[$term getNet] getName] $hole
                lappend hole_nets [[$term getNet] getName]
            }
        }
    }
    set edges [list 0 $width]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
            if {$hole_x0 < $x1 && $hole_x1 > $x0} {
                lappend spans [list $hole_y0 $hole_y1]
            }
        }
        set free {}
        set y 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend free [list $y $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $height} { lappend free [list $y $height] }
        if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free && [lindex $slabs end 1] == $x0} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $free]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 free
        foreach span $free {
            lassign $span y0 y1
            lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
    }

    # Block the lane's own wires inside the holes
    # A lane wire of another net can end within a pin's clearance, and the
    # top's router would then place a via beside it at less than the M5 end
    # spacing. Each such M5 shape, vias' pads included, stays blocked, less
    # the holes of its own net's pins, so that the top's wire onto a pin
    # keeps its end-of-line room.
    proc subtract_box {pieces cut} {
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
        return $left
    }
    set m5 [[$block getTech] findLayer M5]
    set shape [odb::dbShape]
    set kept 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set outline [$via getBBox]
                set dx [expr {[$shape xMin] - [$outline xMin]}]
                set dy [expr {[$shape yMin] - [$outline yMin]}]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $m5} continue
                    lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } elseif {[$shape getTechLayer] eq $m5} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set own_holes [expr {[dict exists $pin_holes [$net getName]] ? [dict get $pin_holes [$net getName]] : {}}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach hole $holes hole_net $hole_nets {
                if {$hole_net eq [$net getName]} continue
                lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
                if {$x0 < $hole_x1 && $x1 > $hole_x0 && $y0 < $hole_y1 && $y1 > $hole_y0} {
                    set pieces [list $box]
                    foreach own $own_holes { set pieces [subtract_box $pieces $own] }
                    foreach piece $pieces {
                        lassign $piece piece_x0 piece_y0 piece_x1 piece_y1
                        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                            [expr {double($piece_x0) / $dbu}] [expr {double($piece_y0) / $dbu}] \
                            [expr {double($piece_x1) / $dbu}] [expr {double($piece_y1) / $dbu}]]
                        incr kept
                    }
                    break
                }
            }
        }
    }
    puts "views: $kept pieces of lane wires blocked inside the pin clearances"

    set handle [open $views_dir/$design.lef]
    set text [read $handle]
    close $handle
    set whole [format "    LAYER M5 ;\n     RECT  0 0 %s %s ;\n" \
        [string trimright [string trimright [format %.3f [expr {double($width) / $dbu}]] 0] .] \
        [string trimright [string trimright [format %.3f [expr {double($height) / $dbu}]] 0] .]]
    set at [string first $whole $text [string first "  OBS" $text]]
    if {$at < 0} {
        error "views: the M5 blockage of the LEF is not the whole die"
    }
    set text [string replace $text $at [expr {$at + [string length $whole] - 1}] \
        "    LAYER M5 ;\n[join $rects "\n"]\n"]
    set handle [open $views_dir/$design.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "views: M5 blockage opened at [llength $holes] pins, [llength $rects] rectangles"
}
puts "views: wrote $views_dir/${design}_$view_name.lib"
