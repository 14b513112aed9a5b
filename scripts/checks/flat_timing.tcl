# Flat timing across the levels

set check_name flat_timing
source flow/common/kit.tcl
source scripts/checks/read_layout.tcl

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_LANE_NETLIST} {
    if {![info exists ::env($name)]} { check_stop "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} { check_stop "FLAT_CORNER must be slow or fast" }
check_say "$mode mode at the $corner corner, top and lanes in one netlist"

# Read one corner
# A session holds one corner only, so that no clock takes another corner's
# latency.
set kit_vts {RVT LVT SLVT}
if {![info exists ::env(FLAT_GATE_LIBS)]} { check_stop "FLAT_GATE_LIBS is not set" }
foreach file [kit_liberty $corner] {
    # Take the registers' libraries with unconditional clock gate arcs
    if {[string match *_SEQ_* [file tail $file]]} {
        set file $::env(FLAT_GATE_LIBS)/[file tail $file]
        check_input $file
    }
    read_liberty $file
}
foreach name {fakeram_256x64 fakeregfile_64x64} { read_liberty $kit_lib_dir/$name.lib }

# Link the top over the lane's netlist
foreach file [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    check_input $file
    if {[catch {read_verilog $file} message]} { check_stop "netlist unreadable: $message" }
}
if {[catch {link_design rxfe_top} message]} { check_stop "link failed: $message" }
set lanes [lsort [lmap cell [get_cells -filter "ref_name == rxfe_lane" u_lane*] { get_full_name $cell }]]
if {[llength $lanes] != 4} { check_stop "the top holds [llength $lanes] lanes, 4 expected" }

# Read the parasitics of each level
# They come ahead of the constraints, because the port budgets count from
# the mean clock arrival, which needs the wires.
if {[info exists ::env(FLAT_TOP_SPEF)] && [info exists ::env(FLAT_LANE_SPEF)]} {
    check_input $::env(FLAT_TOP_SPEF)
    check_input $::env(FLAT_LANE_SPEF)
    if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { check_stop "top SPEF unreadable: $message" }
    foreach lane $lanes {
        check_say "reading the lane's parasitics for $lane"
        if {[catch {read_spef -path $lane $::env(FLAT_LANE_SPEF)} message]} {
            check_stop "lane SPEF unreadable for $lane: $message"
        }
    }
} elseif {[info exists ::env(FLAT_ESTIMATE)]} {
    check_item "parasitics" 0 "none read, so every wire counts as ideal" "both levels' SPEF"
} else {
    check_stop "FLAT_TOP_SPEF and FLAT_LANE_SPEF are not set"
}

# Read the constraints with the clock trees built
check_input $::env(FLAT_SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} { check_stop "SDC unreadable: $message" }

# Add the constraints that a layout's ECO brings, when given
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    check_input $::env(FLAT_EXTRA_SDC)
    if {[catch {read_sdc $::env(FLAT_EXTRA_SDC)} message]} { check_stop "SDC unreadable: $message" }
}
set_propagated_clock [all_clocks]

# Share out the cfg_clk insertion delay instead, when asked
if {[info exists ::env(FLAT_CLOCK_PARTS)]} {
    source scripts/checks/clock_parts.tcl
}

# Count the endpoints that no clock reaches
if {![info exists ::env(FLAT_UNCONSTRAINED)]} { check_stop "FLAT_UNCONSTRAINED is not set" }
check_setup -unconstrained_endpoints -verbose > $::env(FLAT_UNCONSTRAINED)
set handle [open $::env(FLAT_UNCONSTRAINED)]
set listed {}
set told 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> told]} continue
    if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend listed $pin; continue }
    if {[string trim $line] ne ""} { check_stop "unparsed line in the unconstrained endpoints: $line" }
}
close $handle
if {$told != [llength $listed]} { check_stop "the timer told of $told unconstrained endpoints and listed [llength $listed]" }
check_say "[llength $listed] unconstrained endpoints: [lrange $listed 0 5]"

# Repeat the lane's own crossings in each copy
# The top's SDC sees each lane only at its pins. The crossings inside a lane
# take the bounds that the lane's SDC gives them, here on that lane's own
# converter clock, because a flat run has no lane-level clock of that name.
if {$mode eq "func"} {
    set core_period [get_property [get_clocks core_clk] period]
    foreach lane $lanes {
        set index [string index $lane end]
        set converter [get_clocks adc_clk$index]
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
    check_say "applied the lane crossings to [llength $lanes] lanes"
}

# Name the part of the design that a path crosses
# A path is the top's, one lane's, or a crossing of a lane's boundary when
# its pins lie in more than one level.
proc path_place {path_end} {
    set levels {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
            lappend levels $lane
        } else {
            lappend levels top
        }
    }
    set levels [lsort -unique $levels]
    if {[llength $levels] > 1} { return "boundary ([join $levels {, }])" }
    if {$levels eq "top"} { return "top" }
    return "lane $levels"
}

# Report the worst path of one check in full
proc report_worst_path {kind label} {
    set path_end [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} { check_stop "no $label path" }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    set required [expr {$kind eq "max" ? $arrival + $slack : $arrival - $slack}]
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    check_say [format "%s worst path: %s (%s) to %s (%s), %s, arrival %.1f ps, required %.1f ps, slack %.1f ps" \
        $label [get_full_name $start] $launch [get_full_name $end] $capture [path_place $path_end] \
        $arrival $required $slack]
    report_checks -path_delay $kind -through $start -to $end -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}

# Judge setup and hold
# Each check prints its worst path in full, so a miss can be told apart as
# the top's, a lane's or a crossing of the boundary.
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
foreach {kind limit_sense} {max setup min hold} {
    set slack [worst_slack -$kind]
    if {![string is double -strict $slack]} { check_stop "no $limit_sense slack" }
    set tns [total_negative_slack -$kind]
    report_worst_path $kind "$mode $corner $limit_sense"
    check_item "$mode $corner $limit_sense" [expr {$slack >= 0}] \
        [format "worst slack %.1f ps, total negative %.1f ps" $slack $tns] "0 ps"
}
check_finish
