# Top clock trees

source flow/top/setup.tcl
source flow/common/stage_report.tcl
source flow/common/scan.tcl
set flow_corners $repair_corners
load_stage 3_place
read_sdc $func_sdc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_clocks {core_clk cfg_clk}

# Tool settings of this stage
set cts_extra_args {}
run_hook top/cts

# Give the divider a scan flop's output stage
# Off the chains it stays a plain flop, which is some 20 ps slower from clock
# to output at SS than the largest scan flop. Its scan input takes its own
# data input, so the flop toggles whatever its enable.
unset_dont_touch [get_nets scan_en]
scan_swap $block scan_en
set_dont_touch [get_nets scan_en]
set divider_flop [$block findInst [get_full_name [get_cells u_clk_rst.u_div.toggle*]]]
[$divider_flop findITerm SI] connect [[$divider_flop findITerm D] getNet]

# Strengthen the root cells
# cfg_clk counts its insertion delay from the core_clk port, through the
# divider and its buffer, and then through the lanes' gates and each lane's
# own tree, or through the configuration root mux to the top's registers.
# Sized LVT cells on that way keep it short. The divider's inverting output
# drives the buffer without an inverter between them.
set divider_name [get_full_name [get_cells u_clk_rst.u_div.toggle*]]
set divider_output [get_nets -of_objects [get_pins u_clk_rst.u_div.u_buf/A]]
if {[get_full_name [get_cells -of_objects [get_pins -of_objects $divider_output -filter "direction == output"]]] ne $divider_name} {
    error "cts: the divider's buffer is not driven by the divider flop"
}
set root_sizes [list \
    u_clk_rst.u_core_mux.u_mux AO22x2_ASAP7_75t_L \
    u_clk_rst.u_cfg_mux.u_mux AO22x2_ASAP7_75t_L \
    $divider_name SDFHx4_ASAP7_75t_L \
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

# Clock the divider ahead of the root mux
# Its flop starts the cfg_clk tree. At the end of a balanced leaf it would add
# the whole core tree to cfg_clk's insertion delay, and behind the root mux
# the mux's delay, so it takes the core_clk net at the mux's input. In scan
# mode cfg_clk comes from scan_clk through its own root mux, and the divider,
# off the chains, is not used.
set divider [$block findInst $divider_name]
set divider_clock [$divider findITerm CLK]
set root_input [[[$block findInst u_clk_rst.u_core_mux.u_mux] findITerm A1] getNet]
unset_dont_touch [get_cells $divider_name]
$divider_clock disconnect
$divider_clock connect $root_input
set_dont_touch [get_cells $divider_name]
puts "cts: divider clocked from [$root_input getName], ahead of the root mux"

# Drive the lanes' gates and the configuration mux straight from the divider
# The tree builder balances the top's own cfg_clk registers against the
# lanes' through buffers between the divider's buffer and the gates and
# mux, which puts every cfg_clk register later. The five pins stand together
# in the clock unit, so the divider's buffer drives them alone.
set divider_net [[[$block findInst u_clk_rst.u_div.u_buf] findITerm Y] getNet]
set divider_buffers {}
set divider_sinks {}
set frontier [list $divider_net]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![string match clkbuf_* [$inst getName]]} {
            lappend divider_sinks $load
            continue
        }
        lappend divider_buffers $inst
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { lappend frontier [$term getNet] }
        }
    }
}
unset_dont_touch $root_cells
foreach sink $divider_sinks {
    $sink disconnect
    $sink connect $divider_net
}
set_dont_touch $root_cells
foreach buffer $divider_buffers {
    set output [lindex [lmap term [$buffer getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set net [$output getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
set divider_loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins u_clk_rst.u_div.u_buf/Y]] -filter "direction == input"]]
if {$divider_loads != 5} {
    error "cts: the divider's buffer drives $divider_loads pins, 5 expected"
}
puts "cts: [llength $divider_buffers] tree buffers taken off the divider's output, which drives $divider_loads pins"

# Hang the SRAMs on the register tree
# Each SRAM clock pin weighs as much as some 40 register clock pins, so it
# gets a buffer of its own. That buffer copies the leaf buffer, among those
# of the registers that shared the SRAM's net before the tree, that stands
# nearest to the pin, and it hangs on the same parent net, so the SRAM is
# clocked with the registers around it. A copy of the smallest leaf buffer
# left two frame banks 30 ps after the other SRAMs, so the copy is never
# weaker than the SRAM clock buffer of the settings.
set sram_index 0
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
                set best [$driver getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set parent [[lindex [lmap input [$best getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
    $iterm connect $parent
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set master [[$best getMaster] getName]
    if {[lsearch -exact $clock_buffers $master] < [lsearch -exact $clock_buffers $sram_clock_buffer]} {
        set master $sram_clock_buffer
    }
    set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $master \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index]
    incr sram_index
    puts [format "cts: %s beside %s, on %s, through a %s" $pin_name [$best getName] [$parent getName] $master]
}

# Time with the trees
read_modes
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/4_cts_tree.rpt
stage_report 4_cts_tree $top_clocks

# Balance the lanes' scan clocks
# In scan mode a lane clocks its registers from its own scan_clk pin, which
# the port reaches ahead of the top's core tree, while the top's registers
# hang at the end of that tree. The lanes' registers would then clock some
# 400 ps before the top's, and every path from a lane into the top would miss
# hold in shift. Delay buffers at each lane's scan_clk pin bring it level with
# that lane's core_clk pin in shift mode.
proc shift_arrival {pin} {
    with_output_to_variable text { report_arrival -scene shift_slow -digits 3 $pin }
    if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no scan_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
foreach lane [get_cells u_lane*] {
    set name [get_full_name $lane]
    set scan_pin [get_pins $name/scan_clk]
    lassign [[sta::sta_to_db_pin $scan_pin] getAvgXY] found pin_x pin_y
    set lead [expr {[shift_arrival [get_pins $name/core_clk]] - [shift_arrival $scan_pin]}]
    set delays 0
    while {$lead > $scan_delay_step / 2.0} {
        if {$delays == $scan_delay_limit} {
            error [format "cts: %d delay buffers leave %s/scan_clk %.1f ps early" $delays $name $lead]
        }
        insert_buffer -load_pins $scan_pin -buffer_cell $scan_delay_cell \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name ${name}_scan_delay_$delays -net_name ${name}_scan_clock_$delays
        estimate_parasitics -placement
        incr delays
        set lead [expr {[shift_arrival [get_pins $name/core_clk]] - [shift_arrival $scan_pin]}]
    }
    puts [format "cts: %s/scan_clk behind %d delay buffers, %.1f ps ahead of its core_clk pin" $name $delays $lead]
}

# Repair limits, setup and hold
puts "cts: repairing limits"
repair_design {*}$limit_margins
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
