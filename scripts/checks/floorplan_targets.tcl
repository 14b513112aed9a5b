# Starting utilization and plain channels

set check_name floorplan_targets
source flow/common/kit.tcl
source flow/common/scan.tcl
source scripts/checks/read_layout.tcl

# Set the targets of each level
# The floorplan aims at the specification's starting utilization. Rounding
# to rows and sites moves the figure a little, so it must land within one
# point of the target.
set targets {lane 0.68 top 0.62}
set tolerance 0.01
set channel_limit 12.0

if {![info exists ::env(CHECK_LEVEL)] || ![dict exists $targets $::env(CHECK_LEVEL)]} {
    check_stop "CHECK_LEVEL must be lane or top"
}
set level $::env(CHECK_LEVEL)
check_say "$level floorplan"
set block [read_level_layout]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Measure the cells and taps
# A flop that the flow swaps for a scan flop after the floorplan counts at
# its scan twin's area, because the floorplan is sized for that.
set db [ord::get_db]
set cell_area 0.0
set cells 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr swapped
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$cells == 0 || $row_area <= 0} { check_stop "the DEF holds no cells or no rows" }
check_say [format "%d cells and taps, %d of them counted as scan flops, %.1f um2 on %.1f um2 of rows" \
    $cells $swapped $cell_area $row_area]

# Judge the utilization
set utilization [expr {$cell_area / $row_area}]
set target [dict get $targets $level]
check_item "$level starting utilization" [expr {abs($utilization - $target) <= $tolerance + 1e-9}] \
    [format "%.1f%%" [expr {100 * $utilization}]] \
    [format "%.0f%% within %.0f point" [expr {100 * $target}] [expr {100 * $tolerance}]]

# Find the channels between neighbouring macros
# A channel runs from one macro's edge to the nearest macro across from it
# that shares part of its extent. It is plain when no row enters it.
proc rows_inside {x1 y1 x2 y2} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return 1
        }
    }
    return 0
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] < 2} {
    check_say "fewer than two macros at this level, so there are no channels"
    check_finish
}
set plain {}
set lane_channels {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach direction {east north} {
        set nearest ""
        set gap ""
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {$direction eq "east"} {
                if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
                set distance [expr {[$obox xMin] - [$box xMax]}]
            } else {
                if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
                set distance [expr {[$obox yMin] - [$box yMax]}]
            }
            if {$distance > 0 && ($gap eq "" || $distance < $gap)} {
                set gap $distance
                set nearest $other
            }
        }
        if {$nearest eq ""} continue
        set obox [$nearest getBBox]
        if {$direction eq "east"} {
            set region [list [$box xMax] [expr {max([$box yMin], [$obox yMin])}] \
                [$obox xMin] [expr {min([$box yMax], [$obox yMax])}]]
        } else {
            set region [list [expr {max([$box xMin], [$obox xMin])}] [$box yMax] \
                [expr {min([$box xMax], [$obox xMax])}] [$obox yMin]]
        }
        if {[rows_inside {*}$region]} continue
        set entry [list [um $gap] [$inst getName] [$nearest getName] $direction]
        lappend plain $entry
        if {[[$inst getMaster] getName] eq "rxfe_lane" && [[$nearest getMaster] getName] eq "rxfe_lane"} {
            lappend lane_channels $entry
        }
    }
}
foreach entry [lsort -real -decreasing -index 0 $plain] {
    lassign $entry width from to direction
    check_say [format "plain channel %.3f um from %s %s to %s" $width $from $direction $to]
}

# Judge the widest channels
proc judge_channels {label entries} {
    if {[llength $entries] == 0} {
        check_item $label 0 "none found" [format "%.0f um" $::channel_limit]
        return
    }
    lassign [lindex [lsort -real -decreasing -index 0 $entries] 0] width from to
    check_item $label [expr {$width <= $::channel_limit + 1e-9}] \
        [format "widest %.3f um (%s to %s) of %d" $width $from $to [llength $entries]] \
        [format "%.0f um" $::channel_limit]
}
if {[llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] rxfe_lane]] > 1} {
    judge_channels "$level channels between lanes" $lane_channels
}
judge_channels "$level plain channels" $plain
check_finish
