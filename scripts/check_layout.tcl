# Layout target check

set failures 0
proc verdict {item passed text} {
    global failures
    if {$passed} {
        puts [format "PASS %-13s %s" $item $text]
    } else {
        puts [format "FAIL %-13s %s" $item $text]
        incr failures
    }
}

proc stop {text} {
    puts "FAIL inputs        $text"
    puts "check_layout: failed"
    exit 1
}

# Set the targets of each level
set targets {
    lane {utilization 0.68 top_layer M5 chains 8 sides {south {adc_*} north {*}}}
    top  {utilization 0.62 top_layer M7 chains 8 sides {south {adc_*} north {up_*} north {core_clk} west {*}}}
}

# The plan sets the utilization at the floorplan. Timing-driven placement
# and repair add buffers and upsize cells, by up to 16 points while the clock
# is still missed, so the placed figure may lie up to 15 points above the
# plan and no more than 5 below.
set below 0.05
set above 0.15

# Read the inputs
foreach name {LAYOUT_LEVEL LAYOUT_DEF LAYOUT_SETTINGS} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set level $::env(LAYOUT_LEVEL)
if {![dict exists $targets $level]} { stop "no targets for level $level" }
set target [dict get $targets $level]
foreach file [list $::env(LAYOUT_DEF) $::env(LAYOUT_SETTINGS)] {
    if {![file exists $file]} { stop "$file is missing" }
}
puts "check_layout: $level, $::env(LAYOUT_DEF)"

# Read the flow's settings apart from this script's own variables
set settings [interp create]
if {[catch {$settings eval [list source $::env(LAYOUT_SETTINGS)]} message]} {
    stop "settings unreadable: $message"
}
proc setting {name} {
    if {![$::settings eval [list info exists $name]]} { return "" }
    $::settings eval [list set $name]
}

# Read the layout
source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach file $kit_cell_lefs { read_lef $file }
if {$level eq "top"} {
    foreach name {fakeram_256x64 fakeregfile_64x64} { read_lef $kit_dir/lef/$name.lef }
    set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/lane/views"}]
    if {![file exists $lane_views/rxfe_lane.lef]} { stop "$lane_views/rxfe_lane.lef is missing" }
    read_lef $lane_views/rxfe_lane.lef
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} { stop "DEF unreadable: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# Measure utilization
# Cell and tap area over the area of the rows, which the floorplan cuts
# around macros, their halos and the plain channels.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$row_area <= 0} {
    verdict utilization 0 "no rows"
} elseif {[info exists ::env(LAYOUT_ROUTED)]} {
    # The band holds for the placed layout only, so a routed one is measured
    # and not judged.
    puts [format "SKIP utilization   %.1f%% of %.0f um2 of rows on a routed layout; the band of %.0f%% (-%.0f/+%.0f) holds at placement" \
        [expr {100 * $cell_area / $row_area}] $row_area [expr {100 * [dict get $target utilization]}] [expr {100 * $below}] [expr {100 * $above}]]
} else {
    set utilization [expr {$cell_area / $row_area}]
    set planned [dict get $target utilization]
    verdict utilization [expr {$utilization >= $planned - $below && $utilization <= $planned + $above}] \
        [format "%.1f%% of %.0f um2 of rows, planned %.0f%% (-%.0f/+%.0f)" \
            [expr {100 * $utilization}] $row_area [expr {100 * $planned}] [expr {100 * $below}] [expr {100 * $above}]]
}

# Check the keep-outs
# No row may come within the halo of a macro.
set halo_x [setting macro_halo_x]
set halo_y [setting macro_halo_y]
if {[llength $macros] == 0} {
    verdict keep-outs 1 "no macros at this level"
} elseif {$halo_x eq "" || $halo_y eq ""} {
    verdict keep-outs 0 "macro_halo_x and macro_halo_y missing from the settings"
} else {
    set hx [expr {round($halo_x * $dbu) - 1}]
    set hy [expr {round($halo_y * $dbu) - 1}]
    set intruders 0
    foreach inst $macros {
        set box [$inst getBBox]
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] > [$box xMin] - $hx && [$rbox xMin] < [$box xMax] + $hx &&
                [$rbox yMax] > [$box yMin] - $hy && [$rbox yMin] < [$box yMax] + $hy} {
                incr intruders
                puts "  row [$row getName] within the halo of [$inst getName]"
            }
        }
    }
    verdict keep-outs [expr {$intruders == 0}] "[llength $macros] macros, halo $halo_x x $halo_y um, $intruders rows inside"
}

# Check the pin sides
# Each port goes to the first side whose pattern matches it.
set die [$block getDieArea]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {side pattern} [dict get $target sides] {
        if {[string match $pattern $name]} { set planned $side; break }
    }
    set box [$bterm getBBox]
    set found unplaced
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        set edges [list \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
        set found [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    }
    incr counted
    if {$found ne $planned} {
        incr misplaced
        if {$misplaced <= 10} { puts "  $name on the $found side, planned $planned" }
    }
}
verdict pins [expr {$misplaced == 0 && $counted > 0}] "$counted ports, $misplaced off their planned side"

# Check the macro orientation
# Every SRAM's pin edge (west when unmirrored) must face the pin edge of its
# mirrored partner across one channel.
set srams [lmap inst $macros { expr {[[$inst getMaster] getName] in {fakeram_256x64 fakeregfile_64x64} ? $inst : [continue]} }]
if {[llength $srams] == 0} {
    verdict orientation 1 "no SRAMs at this level"
} else {
    set wrong 0
    foreach inst $srams {
        set box [$inst getBBox]
        set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
        set edge [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
        set partner ""
        set distance ""
        foreach other $srams {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
            set gap [expr {$facing eq "east" ? [$obox xMin] - $edge : $edge - [$obox xMax]}]
            if {$gap >= 0 && ($distance eq "" || $gap < $distance)} {
                set distance $gap
                set partner $other
            }
        }
        set faces_back [expr {$partner ne "" && [$partner getOrient] ne [$inst getOrient]
                              && [$inst getOrient] in {R0 MY} && [$partner getOrient] in {R0 MY}}]
        if {$faces_back} {
            set pbox [$partner getBBox]
            set partner_edge [expr {[$partner getOrient] eq "MY" ? [$pbox xMax] : [$pbox xMin]}]
            set faces_back [expr {abs($partner_edge - $edge) == $distance}]
        }
        if {!$faces_back} {
            incr wrong
            puts "  [$inst getName] ([$inst getOrient]) faces no mirrored partner"
        }
    }
    verdict orientation [expr {$wrong == 0}] "[llength $srams] SRAMs, $wrong without a facing partner"
}

# Trace the scan chains
# Each chain runs from scan_in[i] through SI and QN of scan flops to
# scan_out[i]. Buffers and inverter pairs that repair put into a chain are
# followed.
proc through_buffers {net} {
    set nets [list $net]
    for {set at 0} {$at < [llength $nets] && $at < 200} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $master] || ![$iterm isInputSignal]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $nets
}

proc chain_of {index} {
    global block
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { return {} }
    set out_net [$out_term getNet]
    set net [$in_term getNet]
    if {$out_net eq "NULL" || $net eq "NULL"} { return {} }
    set flops {}
    while {[llength $flops] < 100000} {
        set nets [through_buffers $net]
        if {[llength $flops] > 0 && $out_net in $nets} { return $flops }
        set next ""
        foreach candidate $nets {
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst]; break }
            }
            if {$next ne ""} break
        }
        if {$next eq "" || $next in $flops} { return {} }
        lappend flops $next
        set output [$next findITerm QN]
        if {$output eq "NULL"} { set output [$next findITerm Q] }
        set net [$output getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

set chains 0
set bad_ends 0
set first_stage [setting sync_first_stage]
for {set index 0} {$index < [dict get $target chains]} {incr index} {
    set flops [chain_of $index]
    if {[llength $flops] == 0} {
        puts "  chain $index is not stitched from scan_in\[$index\] to scan_out\[$index\]"
        continue
    }
    incr chains
    set last [[lindex $flops end] getName]
    if {$first_stage ne "" && [string match $first_stage $last]} {
        incr bad_ends
        puts "  chain $index ends on the synchronizer stage $last"
    }
    puts "  chain $index: [llength $flops] flops, last $last"
}
verdict chains [expr {$chains == [dict get $target chains]}] "$chains stitched, [dict get $target chains] planned"
if {$first_stage eq ""} {
    verdict chain-ends 0 "sync_first_stage missing from the settings"
} else {
    verdict chain-ends [expr {$bad_ends == 0 && $chains > 0}] "$bad_ends chains end on a synchronizer's first stage ($first_stage)"
}

# Check the settings
# The flow must aim at the same utilization, chain count and top layer.
set planned [dict get $target utilization]
set aimed [setting core_utilization]
verdict aim [expr {$aimed ne "" && abs($aimed - $planned) < 1e-6}] \
    "core_utilization is [expr {$aimed eq {} ? {not set} : $aimed}], planned $planned"
set chain_setting [setting scan_chains]
verdict chain-count [expr {[llength $chain_setting] / 2 == [dict get $target chains]}] \
    "scan_chains names [expr {[llength $chain_setting] / 2}] chains, planned [dict get $target chains]"
set top_layer [lindex [split [setting route_layers] -] end]
verdict layers [expr {$top_layer eq [dict get $target top_layer]}] \
    "route_layers ends at [expr {$top_layer eq {} ? {nothing} : $top_layer}], planned [dict get $target top_layer]"

if {$failures > 0} {
    puts "check_layout: $failures items failed"
    exit 1
}
puts "check_layout: all items passed"
exit 0
