# Stage figures

# Sum of cell areas by kind
# Hold buffers are the cells that hold repair names, so they can be told
# apart from repair and tree buffers long after the repair.
proc stage_cells {block} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set figures [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr figures cells
        dict set figures area [expr {[dict get $figures area] + $area}]
        if {[string match hold* [$inst getName]]} {
            dict incr figures hold_cells
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
        if {[string match *_SL [$master getName]]} {
            dict incr figures slvt_cells
        }
    }
    return $figures
}

# Clock arrival at the registers of one clock, at the slow corner
# The arrival helper that the SDC sources gives each register's latency
# midway between early and late, leaving out clock gates, so its spread is
# the skew that the partition's limit bounds. Where the helper lacks that
# list, the timer's latency report stands in, derates included.
proc stage_latency {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        with_output_to_variable text { report_clock_latency -clocks $clock -scenes [lindex $::flow_corners 0] }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> early late]} {
            return {}
        }
        return [list $early $late [expr {$late - $early}]]
    }
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
        return {}
    }
    set corner [expr {[dict exists $found slow] ? "slow" : [lindex [dict keys $found] 0]}]
    set times [dict values [dict get $found $corner]]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    list $early $late [expr {$late - $early}]
}

# Read the functional and the shift constraints as two modes
# Shift gets scenes of its own at each corner, so that every repair also sees
# the hold paths that scan_clk times through all three trees at once. The
# scenes come first, because the shift constraints count port budgets from
# the mean arrival in them. Macros and blocks add their Liberty of each
# corner through the array macro_liberty.
proc read_modes {} {
    global func_sdc shift_sdc flow_corners flow_scenes
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    if {[info exists ::repair_sdc]} {
        foreach sdc $::repair_sdc {
            read_sdc -mode func $sdc
        }
    }
    set_mode shift
    set flow_scenes $flow_corners
    foreach corner $flow_corners {
        set libraries [kit_liberty $corner]
        if {[info exists ::macro_liberty($corner)]} {
            lappend libraries {*}$::macro_liberty($corner)
        }
        define_scene shift_$corner -mode shift -liberty $libraries
        lappend flow_scenes shift_$corner
    }
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
    set_propagated_clock [all_clocks]
}

# Print and save the figures of a stage
proc stage_report {stage clocks} {
    global build_dir
    set block [ord::get_db_block]
    set figures [stage_cells $block]
    set area [dict get $figures area]
    set lines {}
    lappend lines "cells [dict get $figures cells]"
    lappend lines [format "cell_area_um2 %.1f" $area]
    lappend lines [format "hold_buffers %d" [dict get $figures hold_cells]]
    lappend lines [format "hold_area_pct %.2f" [expr {100.0 * [dict get $figures hold_area] / $area}]]
    lappend lines [format "slvt_pct %.2f" [expr {100.0 * [dict get $figures slvt_cells] / [dict get $figures cells]}]]
    lappend lines [format "setup_wns_ps %.1f" [worst_slack -max]]
    lappend lines [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    lappend lines [format "hold_wns_ps %.1f" [worst_slack -min]]
    lappend lines [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    set scenes [expr {[info exists ::flow_scenes] ? $::flow_scenes : $::flow_corners}]
    foreach name $scenes {
        lappend lines [format "setup_wns_%s_ps %.1f" $name [worst_slack -max -scene $name]]
        lappend lines [format "hold_wns_%s_ps %.1f" $name [worst_slack -min -scene $name]]
    }
    foreach clock $clocks {
        set range [stage_latency $clock]
        if {$range eq ""} continue
        lassign $range early late skew
        lappend lines [format "latency_%s_ps %.1f %.1f" $clock $early $late]
        lappend lines [format "skew_%s_ps %.1f" $clock $skew]
    }
    file mkdir $build_dir/reports
    set report [open $build_dir/reports/$stage.txt w]
    puts $report [join $lines "\n"]
    close $report
    foreach line $lines {
        puts "$stage: $line"
    }
}

# Extract the routed wires and time on them
# The kit has one set of extraction rules, so the timer takes the same SPEF
# file for every scene of both modes.
proc extract_wires {spef_file} {
    extract_parasitics -ext_model_file $::kit_rcx_rules
    write_spef $spef_file
    read_spef $spef_file
    puts "extract: wrote $spef_file"
}

# Write the views for sign-off and the top
# The DEF and netlist go out before extraction, which drops the router's
# patches from the database.
proc write_final_views {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/final.def
    write_verilog $build_dir/final.v
    puts "$stage: wrote $build_dir/$stage.odb, final.def and final.v"
    extract_wires $build_dir/final.spef
}
