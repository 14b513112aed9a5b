# Top timing ECO

source flow/top/setup.tcl
source flow/common/stage_report.tcl
set flow_corners $repair_corners
load_stage 6_finish
read_modes
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set top_clocks {core_clk cfg_clk}

# Tool settings of this stage
run_hook top/eco

# Time the routed design
extract_wires $build_dir/7_eco_before.spef
stage_report 7_eco_before $top_clocks
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {VIOLATED} $limits]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set limit_room [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations, %.1f%% of the tightest limit left" \
    $setup_wns $hold_wns $limit_misses [expr {100.0 * $limit_room}]]

# Judge with sign-off's margins
# Sign-off's extraction read a hold into an SRAM input 2 ps below this
# stage's figure, and a slew 0.1% over its limit that this stage read just
# under it, so an end within these margins counts as a miss.
set repair_limits [expr {$limit_misses > 0 || $limit_room < $eco_limit_room}]
set repair_setup [expr {$setup_wns < $eco_setup_margin}]
set repair_hold [expr {$hold_wns < $eco_hold_margin}]

# Read the chain heads' and register inputs' flat slacks
# The flat timing of the finished layout gives the worst shift hold slack
# through each lane's scan_in and register port pins at each corner, which
# this session cannot see (flow/top/7_chain_heads.tcl says why). An input
# below head_hold_margin at either corner gets the shortfall as delay in
# front of its lane pin.
set head_needs {}
foreach corner $repair_corners {
    set file $build_dir/reports/7_heads_$corner.txt
    if {![file exists $file]} { error "eco: $file is missing" }
    set handle [open $file]
    set read 0
    set listed ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^# pins ([0-9]+)$} $line -> listed]} continue
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "eco: unparsed line in $file: $line"
        }
        lassign $line pin slack
        incr read
        if {$slack < $head_hold_margin} {
            dict set head_needs $pin $corner [expr {$head_hold_margin - $slack}]
            puts [format "eco: %s has %.1f ps of shift hold at %s, %.1f ps short" $pin $slack $corner [expr {$head_hold_margin - $slack}]]
        }
    }
    close $handle
    if {$listed eq "" || $read != $listed || $read < 32} {
        error "eco: $file gives $read lane inputs against its count of '$listed'"
    }
}
set repair_heads [expr {[dict size $head_needs] > 0}]

if {!$repair_limits && !$repair_setup && !$repair_hold && !$repair_heads} {
    puts "eco: nothing to repair"
    write_final_views 7_eco
    stage_report 7_eco $top_clocks
    exit
}

# Open the routed design for edits
source flow/common/eco.tcl
eco_open $block

# Pad the chain heads
# Delay buffers go in front of the lane pin until the earliest arrival there
# has grown by the shortfall in the shift scene of each corner. They are
# named as hold buffers, so that the hold buffer area counts them. The new nets
# have no wires yet, so the growth is read on the buffers alone and the
# routed wires only add to it.
proc head_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set early {}
    foreach {match value} [regexp -all -inline {[rf] (-?[0-9][0-9.]*):\S+} $text] {
        lappend early $value
    }
    if {[llength $early] == 0} { error "eco: no arrival at [get_full_name $pin] in $scene" }
    tcl::mathfunc::min {*}$early
}
if {$repair_heads} {
    set dbu [$block getDbUnitsPerMicron]
    set pad_index 0
    dict for {name needs} $head_needs {
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set start {}
        foreach corner [dict keys $needs] {
            dict set start $corner [head_arrival $pin shift_$corner]
        }
        set pads 0
        while 1 {
            set short 0
            dict for {corner need} $needs {
                set grown [expr {[head_arrival $pin shift_$corner] - [dict get $start $corner]}]
                if {$grown < $need} { set short 1 }
            }
            if {!$short} break
            if {$pads == $head_pad_limit} {
                error "eco: $head_pad_limit delay buffers leave $name short of hold"
            }
            insert_buffer -load_pins $pin -buffer_cell $head_pad_cell \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name hold_head_$pad_index -net_name hold_head_net_$pad_index
            incr pad_index
            incr pads
        }
        puts "eco: $name behind $pads delay buffers"
    }
}

# Repair only what fails
# Each repair keeps to the ECO's small margins, because the stage's own
# margins would pad or resize every end that meets them.
if {$repair_limits} {
    puts "eco: repairing limits"
    set percent [expr {round(100.0 * $eco_limit_room)}]
    repair_design -slew_margin $percent -cap_margin $percent
}
if {$repair_setup} {
    puts "eco: repairing setup"
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$repair_hold} {
    puts "eco: repairing hold"
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalize, route the changed nets again and fill
eco_close $block 7_eco
write_final_views 7_eco
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_eco_limits.rpt
stage_report 7_eco $top_clocks
