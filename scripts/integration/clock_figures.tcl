# Clock figures at the block's pins

source flow/common/kit.tcl

# Report progress, and stop on anything that keeps a figure from being made
proc say {text} {
    puts "clock_figures: $text"
}

proc stop {text} {
    puts "clock_figures: FAIL, $text"
    exit 2
}

proc need_file {path} {
    if {![file isfile $path]} { stop "input $path is missing" }
    say "input $path ([file size $path] bytes)"
}

foreach name {FIGURE_MODE FIGURE_CORNER FIGURE_SDC FIGURE_TOP_NETLIST FIGURE_LANE_NETLIST
              FIGURE_TOP_SPEF FIGURE_LANE_SPEF} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set mode $::env(FIGURE_MODE)
set corner $::env(FIGURE_CORNER)
if {$mode ni {func shift}} { stop "FIGURE_MODE must be func or shift" }
if {$corner ni {slow fast}} { stop "FIGURE_CORNER must be slow or fast" }
say "$mode mode at the $corner corner, top and lanes in one netlist with both levels' parasitics"

# Read one corner
# A session holds one corner only, so that no clock takes another corner's
# latency.
set kit_vts {RVT LVT SLVT}
foreach file [kit_liberty $corner] { read_liberty $file }
foreach name {fakeram_256x64 fakeregfile_64x64} { read_liberty $kit_lib_dir/$name.lib }

# Link the top over the lane's netlist
foreach file [list $::env(FIGURE_LANE_NETLIST) $::env(FIGURE_TOP_NETLIST)] {
    need_file $file
    if {[catch {read_verilog $file} message]} { stop "netlist unreadable: $message" }
}
if {[catch {link_design rxfe_top} message]} { stop "link failed: $message" }
set lanes [lsort [lmap cell [get_cells -filter "ref_name == rxfe_lane" u_lane*] { get_full_name $cell }]]
if {[llength $lanes] != 4} { stop "the top holds [llength $lanes] lanes, 4 expected" }

# Read the constraints and the parasitics
need_file $::env(FIGURE_SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FIGURE_SDC)} message]} { stop "SDC unreadable: $message" }
set_propagated_clock [all_clocks]
need_file $::env(FIGURE_TOP_SPEF)
need_file $::env(FIGURE_LANE_SPEF)
if {[catch {read_spef $::env(FIGURE_TOP_SPEF)} message]} { stop "top SPEF unreadable: $message" }
foreach lane $lanes {
    if {[catch {read_spef -path $lane $::env(FIGURE_LANE_SPEF)} message]} { stop "lane SPEF unreadable: $message" }
}
say "read the parasitics of the top and of [llength $lanes] lanes"

# Collect late clock arrivals at register clock pins, by owner
# The owner is "top" or the lane instance. Figures are in ps from the
# clock's port, as in the project's clock check. A clock pin that the clock
# reaches with no rising edge is counted, named and left out.
proc arrivals_by_owner {clock} {
    set found {}
    set unreached {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set owner top
        if {[regexp {^(u_lane[0-9])/} $name -> lane]} { set owner $lane }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { stop "no clock arrival at $name" }
        if {abs($arrival) > 1e6} {
            lappend unreached $name
            continue
        }
        dict lappend found $owner $arrival
    }
    if {[llength $unreached] > 0} {
        say "$clock: [llength $unreached] clock pins without a rising arrival, such as [lrange $unreached 0 4]"
    }
    if {[dict size $found] == 0} { stop "$clock reaches no register" }
    return $found
}

# Summarize arrivals as count, earliest, mean and latest
proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Print one line per owner and one for the whole block
proc print_owners {clock found {offset 0.0}} {
    set every {}
    foreach owner [lsort [dict keys $found]] {
        set values [lmap value [dict get $found $owner] { expr {$value - $offset} }]
        lassign [summary $values] count early mean late
        puts [format "FIGURE %s %s %-7s registers %6d  min %7.1f  mean %7.1f  max %7.1f ps" \
            $::mode $clock $owner $count $early $mean $late]
        lappend every {*}$values
    }
    lassign [summary $every] count early mean late
    puts [format "FIGURE %s %s %-7s registers %6d  min %7.1f  mean %7.1f  max %7.1f ps" \
        $::mode $clock block $count $early $mean $late]
    return [list $early $mean $late]
}

# Find the window of input ports against the clock edge at its pin
# The constraints refer these ports to the clock's arrival at a register
# near the mean, and that reference can't be replaced here. The arrival at
# the port (first point of the path) is that reference plus the port's
# delay, so the slack is moved back to the clock edge at its pin.
proc port_window {ports label} {
    set hold_worst ""
    set setup_worst ""
    foreach port $ports {
        foreach kind {min max} {
            set path [lindex [find_timing_paths -from $port -path_delay $kind -group_path_count 1] 0]
            if {$path eq ""} { stop "no $kind path from [get_full_name $port]" }
            set slack [get_property $path slack]
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set end [get_full_name [get_property $path endpoint]]
            if {$kind eq "min"} {
                set needed [expr {$start - $slack}]
                if {$hold_worst eq "" || $needed > [lindex $hold_worst 0]} {
                    set hold_worst [list $needed [get_full_name $port] $end $slack]
                }
            } else {
                set latest [expr {$start + $slack}]
                if {$setup_worst eq "" || $latest < [lindex $setup_worst 0]} {
                    set setup_worst [list $latest [get_full_name $port] $end $slack]
                }
            }
        }
    }
    puts [format "FIGURE %s %s hold needed after the scan_clk pin edge %.1f ps (%s to %s, slack %.1f ps in the constraints)" \
        $::mode $label {*}$hold_worst]
    puts [format "FIGURE %s %s latest change after the scan_clk pin edge %.1f ps (%s to %s, slack %.1f ps in the constraints)" \
        $::mode $label {*}$setup_worst]
}

# Measure the functional clocks
if {$mode eq "func"} {
    lassign [print_owners core_clk [arrivals_by_owner core_clk]] core_early core_mean core_late
    puts [format "FIGURE func core_clk insertion %.1f ps" $core_late]

    set cfg_found [arrivals_by_owner cfg_clk]
    set divider [get_property [get_pins u_clk_rst.u_div.u_buf/Y] arrival_max_rise]
    if {![string is double -strict $divider] || abs($divider) > 1e6} { stop "no clock arrival at the divider's output" }
    puts [format "FIGURE func cfg_clk divider output %.1f ps after the core_clk pin" $divider]
    lassign [print_owners cfg_clk $cfg_found] cfg_early cfg_mean cfg_late
    puts [format "FIGURE func cfg_clk insertion from the core_clk pin %.1f ps" $cfg_late]
    say "cfg_clk from the divider's output:"
    lassign [print_owners cfg_clk $cfg_found $divider] - - cfg_divider_late
    puts [format "FIGURE func cfg_clk insertion from the divider %.1f ps" $cfg_divider_late]
    puts [format "FIGURE func cfg_clk mean arrival minus core_clk mean arrival %.1f ps" [expr {$cfg_mean - $core_mean}]]

    foreach lane $lanes {
        set index [string index $lane end]
        lassign [print_owners adc_clk$index [arrivals_by_owner adc_clk$index]] - - late
        puts [format "FIGURE func adc_clk%s insertion %.1f ps" $index $late]
    }

    # Measure cfg_phase at its pin
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to [get_ports cfg_phase] -path_delay $kind -group_path_count 1] 0]
        if {$path eq ""} { stop "no $kind path to cfg_phase" }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts [format "FIGURE func cfg_phase %s delay from the core_clk pin %.1f ps" $kind $arrival]
    }
}

# Measure the scan clock and the chain inputs
if {$mode eq "shift"} {
    say "scan_clk as the shift constraints give it:"
    arrivals_by_owner scan_clk

    # Release scan_en for the figures
    # With scan_en held at 1 the timer passes only the falling edge through
    # the kit's clock gates, so the registers behind them show no rising
    # scan_clk. The gate's rising arc does not depend on its test enable, so
    # the arrivals and the port windows are taken with scan_en released.
    unset_case_analysis [get_ports scan_en]
    say "scan_clk with scan_en released:"
    set found [arrivals_by_owner scan_clk]
    lassign [print_owners scan_clk $found] - - late
    puts [format "FIGURE shift scan_clk insertion %.1f ps" $late]
    lassign [summary [dict get $found top]] - top_early top_mean top_late
    foreach lane $lanes {
        lassign [summary [dict get $found $lane]] - early mean late
        puts [format "FIGURE shift %s registers after the top's, mean %.1f ps, earliest lane to latest top %.1f ps" \
            $lane [expr {$mean - $top_mean}] [expr {$early - $top_late}]]
    }
    port_window [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] top_chains
    foreach lane $lanes {
        set index [string index $lane end]
        set base [expr {8 * $index + 8}]
        set ports {}
        for {set chain 0} {$chain < 8} {incr chain} {
            lappend ports [get_ports "scan_in\[[expr {$base + $chain}]\]"]
        }
        port_window $ports ${lane}_chains
    }
}
say "done"
exit 0
