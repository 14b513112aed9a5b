# Top routing

source flow/top/setup.tcl
source flow/common/stage_report.tcl
set flow_corners $repair_corners
load_stage 4_cts
read_modes
set_dont_use $kit_dont_use
set top_clocks {core_clk cfg_clk}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tool settings of this stage
run_hook top/route

# Route globally
# The router stops on overflow, so a congested placement never reaches the
# detailed router.
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
puts "route: global route"
global_route -verbose -guide_file $build_dir/5_route.guide \
    -congestion_report_file $build_dir/reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
stage_report 5_groute_first $top_clocks

# Registers and chain buffers behind a gate
# Returns the registers, the chain buffers and whether a lane's clock pin
# lies below the net. A chain buffer is the only load of its input net and
# drives one more buffer. Buffers on the way to a lane's clock pin are no
# chain buffers.
proc gate_fanout {net} {
    set registers {}
    set chain {}
    set reaches_lane 0
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    foreach load $loads {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "rxfe_lane"} {
            set reaches_lane 1
            continue
        }
        if {[$master isSequential]} {
            lappend registers $inst
            continue
        }
        if {[$master isBlock]} continue
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        lassign [gate_fanout [$output getNet]] below_registers below_chain below_lane
        lappend registers {*}$below_registers
        lappend chain {*}$below_chain
        set next [lmap term [[$output getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set drives_buffer [expr {[llength $next] == 1 && ![[[[lindex $next 0] getInst] getMaster] isSequential]}]
        if {[llength $loads] == 1 && $drives_buffer && !$below_lane} {
            lappend chain $inst
        }
        set reaches_lane [expr {$reaches_lane || $below_lane}]
    }
    list $registers $chain $reaches_lane
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin {clock core_clk}} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "route: no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Repair on global routes
puts "route: repairing on global routes"
global_route -start_incremental

# Find the capture registers behind each lane's root gate
set branches {}
foreach gate [get_cells u_clk_rst.u_lane*_core_gate.u_icg] {
    set output [[sta::sta_to_db_inst $gate] findITerm GCLK]
    dict set branches [get_full_name $gate] [gate_fanout [$output getNet]]
}
set behind_gates {}
dict for {gate branch} $branches {
    foreach inst [lindex $branch 0] {
        dict set behind_gates [$inst getName] 1
    }
}

# Take the mean arrival of the other registers
# The arrival helper leaves out macros, clock gates and the divider, whose
# offset the skew schedule sets.
set arrivals {}
set others {}
dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrivals $name $time
    if {![dict exists $behind_gates $name]} {
        lappend others $time
    }
}
set target [mean $others]
puts [format "route: %d other core registers at %.1f ps on average" [llength $others] $target]

# Pull the capture registers forward
# The tree builder balances the 44 capture registers of a lane's outputs
# with that lane's own registers, through a chain of buffers behind the fork
# to the lane's clock pin. That leaves them up to 50 ps after the top's other
# registers, against the 60 ps that the top's registers may spread. Chain
# buffers are removed while each removal brings the capture registers' mean
# nearer to the others'.
dict for {gate branch} $branches {
    lassign $branch registers chain
    set times [lmap inst $registers { expr {[dict exists $arrivals [$inst getName]] ? [dict get $arrivals [$inst getName]] : [continue]} }]
    set late [expr {[mean $times] - $target}]
    set stages {}
    foreach buffer $chain {
        set output [lindex [lmap term [$buffer getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        set next [lindex [lmap term [[$output getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
        set next_pin [get_pins [[$next getInst] getName]/[[$next getMTerm] getName]]
        lappend stages [list $buffer [expr {[slow_arrival $next_pin] - [slow_arrival [get_pins [$buffer getName]/A]]}]]
    }
    set removed {}
    set saved 0.0
    while {[llength $stages] > 0} {
        set left [expr {$late - $saved}]
        set best [lindex [lsort -real -index 1 [lmap stage $stages { list $stage [expr {abs($left - [lindex $stage 1])}] }]] 0]
        if {[lindex $best 1] >= abs($left)} break
        lassign [lindex $best 0] buffer delay
        lappend removed [$buffer getName]
        set saved [expr {$saved + $delay}]
        set stages [lsearch -all -inline -not -exact -index 0 $stages $buffer]
    }
    puts [format "route: %s clocks %d registers %.1f ps late, %d of %d chain buffers removed for %.1f ps" \
        $gate [llength $times] $late [llength $removed] [llength $chain] $saved]
    if {[llength $removed] > 0} {
        remove_buffers [get_cells $removed]
    }
}

# Build the divider's scheduled offset
# The divider flop takes core_clk ahead of the root mux, so its clock leads the
# other core registers by the depth of the core tree, which moves by tens
# of ps between builds. Where it leads by more than the skew schedule says,
# delay buffers between the root and its clock pin take up the difference.
set schedule_file [open flow/top/skew_schedule.txt]
set scheduled ""
foreach line [split [read $schedule_file] "\n"] {
    if {[regexp {^\s*u_clk_rst\.u_div\.toggle\S*\s+(-?[0-9.]+)} $line -> scheduled]} break
}
close $schedule_file
if {$scheduled eq ""} { error "route: the skew schedule has no offset for the divider" }
set divider_name [get_full_name [get_cells u_clk_rst.u_div.toggle*]]
set divider_pin [get_pins $divider_name/CLK]
lassign [[$block findInst $divider_name] getLocation] divider_x divider_y
set offset [expr {[slow_arrival $divider_pin] - $target}]
puts [format "route: divider clocked %.1f ps from the others, scheduled %.1f ps" $offset $scheduled]
set delays 0
set step $divider_step
while {$scheduled - $offset > $step / 2.0} {
    if {$delays == $divider_delay_limit} {
        error [format "route: %d delay buffers leave the divider %.1f ps early" $delays [expr {$scheduled - $offset}]]
    }
    unset_dont_touch [get_cells $divider_name]
    insert_buffer -load_pins $divider_pin -buffer_cell $divider_delay_cell \
        -location [list [expr {double($divider_x) / $dbu}] [expr {double($divider_y) / $dbu}]] \
        -buffer_name divider_delay_$delays -net_name divider_clock_$delays
    set_dont_touch [get_cells $divider_name]
    estimate_parasitics -global_routing
    incr delays
    set before $offset
    set offset [expr {[slow_arrival $divider_pin] - $target}]
    set step [expr {$offset - $before}]
    puts [format "route: %d delay buffers, divider clocked %.1f ps from the others" $delays $offset]
    if {$step <= 0} { error "route: a delay buffer did not delay the divider" }
}
puts [format "route: the divider lands %.1f ps from its scheduled offset" [expr {$offset - $scheduled}]]

# Balance the lanes' cfg_clk pins
# The divider's buffer drives the four lanes' gates straight, so a lane's
# cfg_clk pin arrives earlier the nearer its lane stands to the clock unit.
# Inside a lane the configuration registers exchange data with the core
# registers, whose clock arrives some 100 ps later, and the hold of those
# paths at FF falls with every ps that the lane's cfg_clk runs ahead. Delay
# buffers at each pin bring every lane to the latest lane's arrival and
# one buffer beyond it.
set lane_cfg_arrivals {}
foreach lane [get_cells -filter "ref_name == rxfe_lane" *] {
    dict set lane_cfg_arrivals [get_full_name $lane] [slow_arrival [get_pins [get_full_name $lane]/cfg_clk] cfg_clk]
}
set lane_cfg_target [expr {[tcl::mathfunc::max {*}[dict values $lane_cfg_arrivals]] + $lane_cfg_lag}]
dict for {lane arrival} $lane_cfg_arrivals {
    set pin [get_pins $lane/cfg_clk]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set delays 0
    while {$lane_cfg_target - $arrival > $lane_cfg_step / 2.0} {
        if {$delays == $lane_cfg_delay_limit} {
            error [format "route: %d delay buffers leave %s/cfg_clk %.1f ps early" $delays $lane [expr {$lane_cfg_target - $arrival}]]
        }
        insert_buffer -load_pins $pin -buffer_cell $lane_cfg_delay_cell \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name ${lane}_cfg_delay_$delays -net_name ${lane}_cfg_clock_$delays
        estimate_parasitics -global_routing
        incr delays
        set arrival [slow_arrival $pin cfg_clk]
    }
    puts [format "route: %s/cfg_clk behind %d delay buffers, %.1f ps from the lanes' target of %.1f ps" \
        $lane $delays [expr {$arrival - $lane_cfg_target}] $lane_cfg_target]
}

# Repair limits, setup and hold
repair_design {*}$limit_margins
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_groute_congestion.rpt
source flow/common/supplies.tcl
estimate_parasitics -global_routing

# Check antennas
set antenna_nets [check_antennas -report_file $build_dir/reports/5_groute_antenna.rpt]
puts "route: $antenna_nets antenna violations on global routes"
if {$antenna_nets > 0} {
    error "route: antenna violations on global routes"
}

# Judge the tree and repairs
report_clock_skew -digits 1 > $build_dir/reports/5_groute_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/5_groute_hold.rpt
stage_report 5_groute $top_clocks
save_stage 5_groute

# Stop before a long detailed route that cannot close
# A setup miss beyond a twentieth of the core period at global route is not
# mended by the repairs that follow.
set wns_floor [expr {-0.05 * 740.7}]
set wns [worst_slack -max]
if {$wns < $wns_floor} {
    error [format "route: setup WNS %.1f ps at global route is below %.1f ps" $wns $wns_floor]
}

# Route in detail
# The thread count is pinned, because the router's result depends on it.
lassign [split $route_layers -] bottom_layer top_layer
set_thread_count $route_threads
puts "route: detailed route on $bottom_layer to $top_layer with $route_threads threads"
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1

# Count the router's markers
set markers 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
    set report [open $build_dir/reports/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $markers router DRC violations"

# Save before extraction, which drops the router's patches
save_stage 5_route
if {$markers > 0} {
    error "route: $markers router DRC violations left"
}

# Time on extracted wires
extract_wires $build_dir/5_route.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_route_limits.rpt
stage_report 5_route $top_clocks
