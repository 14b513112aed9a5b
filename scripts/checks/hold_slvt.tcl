# Hold buffer area and SLVT share

set check_name hold_slvt
source flow/common/kit.tcl
source scripts/checks/read_layout.tcl

# Hold repair names every buffer that it inserts after this pattern, which
# tells them apart from tree, port and setup buffers long after the repair.
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set hold_limit 0.07
set slvt_limit 0.35

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "layout"}]
check_say "$level, hold buffers named $hold_pattern"
set block [read_level_layout]
set dbu [$block getDbUnitsPerMicron]

# Count the standard cells
# Taps, fill and decap are left out, and so are macros and hardened blocks.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set odd_holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match $hold_pattern [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
        if {![regexp {^(BUF|HB|DLY)} $name]} { lappend odd_holds [$inst getName] }
    }
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}
if {$cells == 0} { check_stop "the DEF holds no standard cells" }
check_say [format "%d cells of %.1f um2, %d hold buffers of %.1f um2, %d SLVT cells" \
    $cells $area $hold_cells $hold_area $slvt_cells]
if {[llength $odd_holds] > 0} {
    check_say "named like hold buffers but not buffers: [lrange $odd_holds 0 9]"
}

# Judge both shares
set hold_share [expr {$hold_area / $area}]
check_item "$level hold buffer area" [expr {$hold_share < $hold_limit}] \
    [format "%.2f%% of cell area (%d buffers)" [expr {100 * $hold_share}] $hold_cells] \
    [format "under %.0f%%" [expr {100 * $hold_limit}]]
set slvt_share [expr {double($slvt_cells) / $cells}]
check_item "$level SLVT cells" [expr {$slvt_share <= $slvt_limit}] \
    [format "%.2f%% of %d cells" [expr {100 * $slvt_share}] $cells] \
    [format "at most %.0f%%" [expr {100 * $slvt_limit}]]
check_finish
