# Named risk paths

set check_name risk_paths
source flow/common/kit.tcl
source scripts/checks/read_layout.tcl

foreach name {RISK_LEVEL RISK_CORNER RISK_SDC RISK_LANE_NETLIST RISK_LANE_SPEF} {
    if {![info exists ::env($name)]} { check_stop "$name is not set" }
}
set level $::env(RISK_LEVEL)
set corner $::env(RISK_CORNER)
if {$level ni {flat lane}} { check_stop "RISK_LEVEL must be flat or lane" }
if {$corner ni {slow fast}} { check_stop "RISK_CORNER must be slow or fast" }
set kind [dict get {slow max fast min} $corner]
set limit_sense [dict get {max setup min hold} $kind]
check_say "$level timing at the $corner corner, worst $limit_sense slack of each named path"

# Name the build
# The build folder keeps no commit of its own, so the commit and the state of
# the checkout that runs this stand for those that built the layouts, and the
# content stamp of the stage that wrote each netlist names that stage's run.
if {[catch {exec -ignorestderr git rev-parse --short HEAD} commit]} { check_stop "no git commit: $commit" }
if {[catch {exec -ignorestderr git status --porcelain} changes]} { check_stop "no git status: $changes" }
set changed [llength [split [string trim $changes] "\n"]]
if {$changed == 0} {
    set tree "tree clean"
} else {
    set tree "tree not clean, $changed paths changed or untracked"
    foreach line [lrange [split [string trim $changes] "\n"] 0 9] { check_say "changed: [string trim $line]" }
}
puts "FIGURE build | commit | $commit, $tree"
set stamped [list lane $::env(RISK_LANE_NETLIST)]
if {$level eq "flat" && [info exists ::env(RISK_TOP_NETLIST)]} { lappend stamped top $::env(RISK_TOP_NETLIST) }
foreach {part netlist} $stamped {
    set stamps [lsort [glob -nocomplain -directory [file dirname $netlist] *_eco.stamp]]
    if {[llength $stamps] != 1} { check_stop "expected one ECO stamp beside $netlist, found [llength $stamps]" }
    set stamp [lindex $stamps 0]
    set handle [open $stamp]
    set sum [string trim [read $handle]]
    close $handle
    if {![regexp {^[0-9a-f]{64}$} $sum]} { check_stop "$stamp holds no content stamp" }
    puts "FIGURE build | $part stage | [file tail [file rootname $stamp]] [string range $sum 0 11]"
}

# Read one corner
set kit_vts {RVT LVT SLVT}
foreach file [kit_liberty $corner] { read_liberty $file }
foreach name {fakeram_256x64 fakeregfile_64x64} { read_liberty $kit_lib_dir/$name.lib }

# Link the level
set netlists [list $::env(RISK_LANE_NETLIST)]
if {$level eq "flat"} {
    if {![info exists ::env(RISK_TOP_NETLIST)] || ![info exists ::env(RISK_TOP_SPEF)]} {
        check_stop "RISK_TOP_NETLIST and RISK_TOP_SPEF are not set"
    }
    lappend netlists $::env(RISK_TOP_NETLIST)
}
foreach file $netlists {
    check_input $file
    if {[catch {read_verilog $file} message]} { check_stop "netlist unreadable: $message" }
}
set design [dict get {flat rxfe_top lane rxfe_lane} $level]
if {[catch {link_design $design} message]} { check_stop "link failed: $message" }
if {$level eq "flat"} {
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == rxfe_lane" u_lane*] { get_full_name $cell }]]
    if {[llength $lanes] != 4} { check_stop "the top holds [llength $lanes] lanes, 4 expected" }
    set prefixes [lmap lane $lanes { string cat $lane / }]
} else {
    set prefixes [list ""]
}

# Read the constraints with the clock trees built
check_input $::env(RISK_SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(RISK_SDC)} message]} { check_stop "SDC unreadable: $message" }
set_propagated_clock [all_clocks]

# Bound the lane's converter crossings in each copy
# As in the flat timing check, the top's SDC sees a lane only at its pins, so
# the crossings inside each lane take the bounds of the lane's own SDC.
if {$level eq "flat"} {
    set core_period [get_property [get_clocks core_clk] period]
    foreach lane $lanes {
        set converter [get_clocks adc_clk[string index $lane end]]
        set sync_inputs [get_pins "$lane/u_fifo.u_pointer_sync.stage1*/D $lane/u_fifo.u_live_sync.stage1*/D"]
        set fifo_entries [get_cells $lane/u_fifo.entry*]
        if {[llength $sync_inputs] == 0 || [llength $fifo_entries] == 0} {
            check_stop "$lane has no converter synchronizer or FIFO entry of the expected names"
        }
        set_max_delay $core_period -ignore_clock_latency -from $converter -to $sync_inputs
        set_false_path -hold -from $converter -to $sync_inputs
        set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
        set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]
    }
}

# Read the parasitics
check_input $::env(RISK_LANE_SPEF)
if {$level eq "flat"} {
    check_input $::env(RISK_TOP_SPEF)
    if {[catch {read_spef $::env(RISK_TOP_SPEF)} message]} { check_stop "top SPEF unreadable: $message" }
    foreach lane $lanes {
        if {[catch {read_spef -path $lane $::env(RISK_LANE_SPEF)} message]} {
            check_stop "lane SPEF unreadable for $lane: $message"
        }
    }
} elseif {[catch {read_spef $::env(RISK_LANE_SPEF)} message]} {
    check_stop "lane SPEF unreadable: $message"
}
check_say "read the parasitics"

# Find the cells of a path end, in every lane copy for the lane's own names
proc path_cells {scope patterns} {
    set prefixes [expr {$scope eq "lane" ? $::prefixes : [list ""]}]
    set cells {}
    foreach prefix $prefixes {
        foreach pattern $patterns {
            set found [get_cells -quiet $prefix$pattern]
            if {[llength $found] == 0} { check_stop "no cell matches $prefix$pattern" }
            lappend cells {*}$found
        }
    }
    return $cells
}

# Pick the data inputs of a path's end cells
# The scan input is left out unless asked for, so that a figure belongs to
# the functional path and not to the chain link that ends at the same
# register.
proc data_pins {cells with_scan} {
    set skipped [expr {$with_scan ? {CLK clk SE} : {CLK clk SE SI}}]
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni $skipped} { lappend pins $pin }
    }
    return $pins
}

# Report the worst path of one segment
# A path that passes an SRAM rests on its typical-only view and is marked as
# an estimate. At the fast corner the chain links into the same registers
# are reported too, because a scheduled offset would cost their hold margin
# as well.
proc report_segment {path segment scope from to} {
    set options [list -path_delay $::kind -sort_by_slack -group_path_count 1]
    if {$from ne ""} { lappend options -from [path_cells $scope $from] }
    set ends [path_cells $scope $to]
    set path_end [lindex [find_timing_paths {*}$options -to [data_pins $ends 0]] 0]
    if {$path_end eq ""} { check_stop "$path, $segment: no constrained path" }

    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    set estimate ""
    foreach point [get_property $path_end points] {
        set cell [[get_property $point pin] instance]
        if {[get_property $cell ref_name] in {fakeram_256x64 fakeregfile_64x64}} { set estimate ", estimate" }
    }

    # Take the chain links last, since a new search frees the path above
    set scan_links ""
    if {$::kind eq "min"} {
        set scan_end [lindex [find_timing_paths {*}$options -to [data_pins $ends 1]] 0]
        if {$scan_end ne ""} {
            set scan_links [format ", %.1f ps with the chain links" [get_property $scan_end slack]]
        }
    }
    puts [format "FIGURE %s | %s | %s %s %.1f ps%s%s | %s (%s) to %s (%s)" $path $segment $::corner $::limit_sense \
        $slack $scan_links $estimate [get_full_name $start] $launch [get_full_name $end] $capture]
    report_checks -path_delay $::kind -through $start -to $end -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}

# Report the lane paths
report_segment "coefficient accumulate" "row write" lane \
    {u_dp.u_dlms.row_old* u_dp.u_dlms.step*} {u_dp.u_fir.g_row*.bank*}
report_segment "coefficient accumulate" "row read" lane \
    {u_dp.u_fir.g_row*.bank* u_dp.u_dlms.read_select*} {u_dp.u_dlms.row_old*}
report_segment "coefficient row fan-out" "row select" lane "" {u_dp.u_fir.row_hold*}
report_segment "coefficient row fan-out" "digit copies" lane {u_dp.u_fir.row_hold*} {u_dp.u_fir.digits_*}
report_segment "coefficient row fan-out" "first multiplier stage" lane \
    {u_dp.u_fir.digits_*} {u_dp.u_fir.g_tap*.u_product_*.g_part*}
report_segment "adaptation loop" "error from the filter output" lane {u_dp.u_fir.round_a*} {u_dp.u_dlms.difference*}
report_segment "adaptation loop" "error, products and step" lane "" \
    {u_dp.u_dlms.error* u_dp.u_dlms.g_tap* u_dp.u_dlms.step* u_dp.u_dlms.desired* u_dp.u_dlms.window_delay*}
if {$level eq "lane"} {
    check_say "lane paths reported"
    exit 0
}

# Report the top paths
report_segment "corner-turn read to frame bank" "same-cycle copy" top {u_ctram*.u_ram} {u_fbank*.u_ram}
report_segment "corner-turn read to frame bank" "copy control" top {u_xbar*} {u_ctram*.u_ram}
report_segment "frame read to uplink" "bank address" top {u_xbar*.read_*} {u_fbank*.u_ram}
report_segment "frame read to uplink" "bank read to beat" top {u_fbank*.u_ram} {u_xbar*.beat*}
report_segment "frame read to uplink" "column mux" top {u_xbar*.beat*} {u_rdseq.mid_data*}
report_segment "frame read to uplink" "uplink register" top "" {u_rdseq.up_data*}
report_segment "root clock gates" "gate enables" top "" {u_clk_rst.u_*_gate.u_icg}

# Report the uplink output port
set path_end [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 \
    -to [get_ports {up_data[*]}]] 0]
if {$path_end eq ""} { check_stop "frame read to uplink, up_data port: no constrained path" }
puts [format "FIGURE frame read to uplink | up_data port | %s %s %.1f ps | %s to %s" $corner $limit_sense \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]

# Take the clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        check_stop "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Find the leaf pins on the net of a pin, across the hierarchy
proc connected_leaf_pins {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf]} { lappend pins $other }
    }
    $iterator finish
    return $pins
}

# Collect the register clock pins behind a clock pin
# The walk passes buffers, inverters, muxes and the lanes' own gates, and
# leaves out the SRAMs, as the tree's sinks do.
proc registers_behind {root} {
    set registers {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        foreach load [connected_leaf_pins $driver] {
            if {[get_property $load direction] ne "input"} continue
            set name [get_full_name $load]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set cell [$load instance]
            if {[get_property $cell ref_name] in {fakeram_256x64 fakeregfile_64x64}} continue
            if {[get_property $load is_register_clock] && ![string match ICG* [get_property $cell ref_name]]} {
                lappend registers $load
                continue
            }
            lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
    }
    return $registers
}

# Measure the share of the insertion delay taken by each root gate
foreach gate [get_cells u_clk_rst.u_*_gate.u_icg] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set gated_pin [get_pins [get_full_name $gate]/GCLK]
    set registers [registers_behind $gated_pin]
    if {[llength $registers] == 0} { check_stop "no register behind [get_full_name $gate]" }
    set arrivals [lmap pin $registers { clock_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set gate_delay [expr {[clock_arrival $gated_pin] - [clock_arrival $clock_pin]}]
    puts [format "FIGURE root gate | %s | %s gate delay %.1f ps, clock pin at %.1f ps, %d registers at mean %.1f ps, latest %.1f ps, share %.1f%%" \
        [get_full_name $gate] $corner $gate_delay [clock_arrival $clock_pin] [llength $registers] $mean $latest \
        [expr {100.0 * $gate_delay / $mean}]]
}
check_say "flat paths reported"
exit 0
