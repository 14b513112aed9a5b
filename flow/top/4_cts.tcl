# Top clock trees

source flow/top/setup.tcl
source flow/common/stage_report.tcl
set flow_corners $repair_corners
load_stage 3_place
read_sdc $func_sdc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_clocks {core_clk cfg_clk}

# Tool settings of this stage
set cts_extra_args {}
run_hook cts

# Strengthen the root cells
# cfg_clk counts its insertion delay from the core_clk port, through the
# core root mux, the divider, its buffer and the configuration root mux, and
# then through each lane's own tree. Sized LVT cells on that way leave the
# outer lanes inside their budget.
set divider_name [get_full_name [get_cells u_clk_rst.u_div.toggle*]]
set divider_inverter [get_full_name [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_pins u_clk_rst.u_div.u_buf/A]] -filter "direction == output"]]]
set root_sizes [list \
    u_clk_rst.u_core_mux.u_mux AO22x2_ASAP7_75t_L \
    u_clk_rst.u_cfg_mux.u_mux AO22x2_ASAP7_75t_L \
    $divider_name SDFHx4_ASAP7_75t_L \
    $divider_inverter INVx4_ASAP7_75t_L \
    u_clk_rst.u_div.u_buf BUFx12f_ASAP7_75t_L]
foreach gate [get_cells u_clk_rst.*_gate.u_icg] {
    lappend root_sizes [get_full_name $gate] ICGx3_ASAP7_75t_L
}
foreach {name master} $root_sizes {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "cts: [expr {[llength $root_sizes] / 2}] root cells resized"

# Keep the root cells
# The root muxes, the divider's buffer and the root gates stay where the
# floorplan put them, in the clock unit's region next to the lanes' pins.
set root_cells [get_cells [dict keys $root_sizes]]
set_dont_touch $root_cells
puts "cts: [llength $root_cells] root cells kept"

# Take the SRAMs off the clock nets
# The tree builder would put them on a tree of their own, clocked well ahead
# of the registers. They are hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set registers {}
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || ![$master isSequential]} continue
            lappend registers [[$load getInst] getName]
        }
        lappend sram_clock_pins [list $iterm $registers]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# Count the sinks behind each root gate
foreach gate [get_cells u_clk_rst.*_gate.u_icg] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    puts "cts: [get_full_name $gate] drives [llength $loads] pins"
}

# Keep trunks on the upper layers
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# Build the trees
puts "cts: building trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$cts_extra_args

# Clock the divider from the root
# Its flop starts the cfg_clk tree. At the end of a balanced leaf it would add
# the whole core tree to cfg_clk's insertion delay, so it takes the root
# mux's output instead.
set divider [$block findInst $divider_name]
set divider_clock [$divider findITerm CLK]
set root_net [[[$block findInst u_clk_rst.u_core_mux.u_mux] findITerm Y] getNet]
unset_dont_touch [get_cells $divider_name]
$divider_clock disconnect
$divider_clock connect $root_net
set_dont_touch [get_cells $divider_name]
puts "cts: divider clocked from [$root_net getName]"

# Hang the SRAMs on the register tree
# Each SRAM clock pin joins the leaf net, among those of the registers that
# shared its net before the tree, whose driver is nearest to the pin.
foreach entry $sram_clock_pins {
    lassign $entry iterm registers
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaves {}
    foreach name $registers {
        dict set leaves [[[$block findInst $name] findITerm CLK] getNet] 1
    }
    set best ""
    set best_distance 0
    foreach leaf [dict keys $leaves] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Buffer the converter clocks
# Each adc_clk port runs straight into its lane and gets no tree. The lanes
# leave no rows by their pins, so the buffer stands in the first row above
# its lane, next to the converter data's port buffers.
foreach lane {0 1 2 3} {
    set port_box [[lindex [[$block findBTerm adc_clk$lane] getBPins] 0] getBBox]
    set lane_box [[$block findInst u_lane$lane] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set y [expr {[$lane_box yMax] / double($dbu) + 1.0}]
    insert_buffer -net [get_nets adc_clk$lane] -buffer_cell $adc_clock_buffer -location [list $x $y] \
        -buffer_name adc_clk${lane}_buf -net_name adc_clk${lane}_buffered
}
puts "cts: converter clocks buffered"

# Time with the trees
read_top_modes
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/4_cts_tree.rpt
stage_report 4_cts_tree $top_clocks

# Repair limits, setup and hold
puts "cts: repairing limits"
repair_design
puts "cts: repairing setup and hold"
repair_timing -setup -hold -hold_margin $hold_margin

# Legalize
puts "cts: detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/common/supplies.tcl

# Report and save
report_clock_skew -digits 1 > $build_dir/reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/4_cts_limits.rpt
stage_report 4_cts $top_clocks
save_stage 4_cts
