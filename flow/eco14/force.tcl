# Functional ECO: force chains of the register port and the uplink

source flow/top/setup.tcl
source flow/common/stage_report.tcl
source flow/common/scan.tcl
source flow/common/eco.tcl

# Write every result into the ECO's own folder
set start_db $::env(ECO_START)
set build_dir $::env(ECO_DIR)
file mkdir $build_dir/reports
set flow_corners $repair_corners
read_db $start_db
read_top_libraries
read_modes
read_sdc -mode func $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set top_clocks {core_clk cfg_clk}
puts "eco: started from $start_db"

# Time the start layout
extract_wires $build_dir/start.spef
stage_report eco_start $top_clocks

# Open the routed design for edits
puts "eco: removing fill"
remove_fillers
set ::eco_before [eco_snapshot $block]
set start_names {}
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }

proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the start layout" }
    return $inst
}

# Find the net on a start cell's pin
proc pin_net {name pin} {
    set iterm [[start_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
    return $net
}

# Create a cell at a point, in microns
set new_insts {}
proc new_cell {name master x y} {
    global block db dbu new_insts
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: could not create net $name" }
    return $net
}

# Connect a pin, lifting a kept net's dont_touch for the new load only
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set kept [$net isDoNotTouch]
    if {$kept} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$kept} { $net setDoNotTouch 1 }
}

# Move one start pin to another net
proc move_pin {name pin net} {
    set iterm [[start_inst $name] findITerm $pin]
    set old [$iterm getNet]
    puts "eco: $name/$pin from [$old getName] to [$net getName]"
    $iterm disconnect
    join_pin [start_inst $name] $pin $net
}

proc place_of {name} { scan_center [start_inst $name] }

# Take the clock leaf, among those of the registers on a clock, whose driver
# lies nearest a point
proc nearest_leaf {peers x y} {
    set best ""
    foreach peer $peers {
        set net [[[start_inst $peer] findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [scan_center [$driver getInst]] driver_x driver_y
        set gap [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "eco: no clock leaf among [llength $peers] registers" }
    puts [format "eco: clock leaf %s, driver %.1f um from (%.1f, %.1f)" [$best getName] $best_gap $x $y]
    return $best
}

# Start cells and nets of the force terms
# cfg_force_n is (cfg_in_n & stage2 & cfg_wait_n) | scan_mode in one AO21,
# whose A1 takes the AND3 of the three resets and A2 the NOR2, beside the
# synchronizer, that forms stage2 & cfg_wait_n for cfg_reset_n too. up_valid
# is the inverse of an AO221 that takes the uplink synchronizer's stage2 on
# A2. Beside the configuration synchronizer, cfg_in_n reaches its first
# stage's D and scan_mode an inverter of the scan-mode tree.
set cfg_force_gate _09928_
set cfg_sync_flop {u_clk_rst.u_cfg_sync.stage1$_DFF_P_}
set cfg_wait_flop {u_clk_rst.cfg_wait_n$_DFF_P_}
set scan_mode_inverter rebuffer7
set up_force_gate _09921_
set up_sync_flop {u_up_rst.stage2$_DFF_P_}
set up_valid_flop {u_rdseq.up_valid$_DFFE_PP_}
set up_port_buffer [[[[$block findBTerm up_valid] getNet] getFirstOutput] getInst]
foreach {name master} [list $cfg_force_gate AO21x2_ASAP7_75t_L $up_force_gate AO221x1_ASAP7_75t_L $scan_mode_inverter INVx1_ASAP7_75t_L] {
    set found [[[start_inst $name] getMaster] getName]
    if {$found ne $master} { error "eco: $name is $found, not $master" }
}
set cfg_in_net [pin_net $cfg_sync_flop D]
set scan_mode_net [pin_net $scan_mode_inverter Y]
set scan_mode_low_net [pin_net $up_force_gate A1]
set core_low_net [pin_net $up_force_gate B2]
set cfg_wait_low_net [pin_net $cfg_wait_flop QN]
set up_sync_low_net [pin_net $up_sync_flop QN]
if {[[pin_net $up_force_gate A2] getName] ne [$up_sync_low_net getName]} { error "eco: $up_force_gate/A2 does not take $up_sync_flop" }
proc clock_peers {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
        set name
    }
}
set tie_master TIEHIx1_ASAP7_75t_R
set flop_master DFFASRHQNx1_ASAP7_75t_R

# Build the configuration force chain beside the synchronizer
# Three reset-only flops on the synchronizer's cfg_clk leaf, cleared by
# cfg_in_n or'ed with scan_mode. Each flop keeps its synthesized name and
# polarity, so an inverter joins each QN to the next D, and the last QN is
# the term that the force gate needs. The rows around the force gate are
# full, and the free sites lie here. Register names keep the netlist's
# escaped brackets, as every start register's name does.
lassign [place_of $cfg_wait_flop] cfg_x cfg_y
set cfg_leaf [pin_net $cfg_sync_flop CLK]
set cfg_clear [new_net eco14_cfg_clear_n]
set gate [new_cell eco14_cfg_force_clear OR2x4_ASAP7_75t_R $cfg_x $cfg_y]
join_pin $gate A $cfg_in_net
join_pin $gate B $scan_mode_net
join_pin $gate Y $cfg_clear
set new_registers {}
set companions {}
for {set stage 0} {$stage < 3} {incr stage} {
    set flop [new_cell "u_clk_rst.u_cfg_force.chain\\\[$stage\\\]\$_DFF_PP0_" $flop_master $cfg_x $cfg_y]
    lappend new_registers $flop
    set high [new_net eco14_cfg_force_high$stage]
    set tie [new_cell eco14_cfg_force_tie$stage $tie_master $cfg_x $cfg_y]
    dict set companions $tie $flop
    join_pin $tie H $high
    if {$stage == 0} {
        set data [new_net eco14_cfg_force_data0]
        set tie [new_cell eco14_cfg_force_data_tie $tie_master $cfg_x $cfg_y]
        dict set companions $tie $flop
        join_pin $tie H $data
    }
    join_pin $flop CLK $cfg_leaf
    join_pin $flop D $data
    join_pin $flop RESETN $cfg_clear
    join_pin $flop SETN $high
    set low [new_net eco14_cfg_force_low$stage]
    join_pin $flop QN $low
    if {$stage < 2} {
        set data [new_net eco14_cfg_force_stage$stage]
        set inverter [new_cell eco14_cfg_force_inverter$stage INVx1_ASAP7_75t_R $cfg_x $cfg_y]
        dict set companions $inverter $flop
        join_pin $inverter A $low
        join_pin $inverter Y $data
    }
}

# Gate the chain with cfg_wait_n for the force alone
# The start NOR2 keeps serving cfg_reset_n. The force gate's A2 moves to a
# NOR2 of its own beside the synchronizer, which takes the chain's last
# stage in place of stage2, and a BUFx12f drives the 75 um to the force gate
# as the start's buffer did.
set cfg_term [new_net eco14_cfg_force_term]
set gate [new_cell eco14_cfg_force_gate NOR2x2_ASAP7_75t_R $cfg_x $cfg_y]
join_pin $gate A $low
join_pin $gate B $cfg_wait_low_net
join_pin $gate Y $cfg_term
set cfg_term_far [new_net eco14_cfg_force_term_buffered]
set buffer [new_cell eco14_cfg_force_buffer BUFx12f_ASAP7_75t_L $cfg_x $cfg_y]
join_pin $buffer A $cfg_term
join_pin $buffer Y $cfg_term_far
move_pin $cfg_force_gate A2 $cfg_term_far

# Build the uplink force chain beside the force gate
# Two reset-only flops cleared by core_rst_n or'ed with scan_mode, formed
# from the inverted terms that the gate already takes. The last stage, LVT
# for the 330 ps that up_valid has, takes the one free site beside the gate
# and the synchronizer's fb_clk leaf. The first stage sits north, by the
# port buffer, on its nearest fb_clk leaf.
lassign [place_of $up_force_gate] up_x up_y
lassign [scan_center $up_port_buffer] port_x port_y
set up_clear [new_net eco14_up_clear_n]
set gate [new_cell eco14_up_force_clear NAND2x2_ASAP7_75t_R $up_x $up_y]
join_pin $gate A $core_low_net
join_pin $gate B $scan_mode_low_net
join_pin $gate Y $up_clear
set first_leaf [nearest_leaf [clock_peers {u_rdseq.*}] $up_x $port_y]
set flop [new_cell "u_up_force.chain\\\[0\\\]\$_DFF_PP0_" $flop_master $up_x $port_y]
lappend new_registers $flop
set up_tie [new_net eco14_up_force_high0]
set tie [new_cell eco14_up_force_tie0 $tie_master $up_x $port_y]
dict set companions $tie $flop
join_pin $tie H $up_tie
set up_data [new_net eco14_up_force_data0]
set tie [new_cell eco14_up_force_data_tie $tie_master $up_x $port_y]
dict set companions $tie $flop
join_pin $tie H $up_data
join_pin $flop CLK $first_leaf
join_pin $flop D $up_data
join_pin $flop RESETN $up_clear
join_pin $flop SETN $up_tie
set low [new_net eco14_up_force_low0]
join_pin $flop QN $low
set data [new_net eco14_up_force_stage0]
set inverter [new_cell eco14_up_force_inverter0 INVx1_ASAP7_75t_R $up_x $port_y]
dict set companions $inverter $flop
join_pin $inverter A $low
join_pin $inverter Y $data
set flop [new_cell "u_up_force.chain\\\[1\\\]\$_DFF_PP0_" DFFASRHQNx1_ASAP7_75t_L $up_x $up_y]
lappend new_registers $flop
join_pin $flop CLK [pin_net $up_sync_flop CLK]
set high [new_net eco14_up_force_high1]
set tie [new_cell eco14_up_force_tie1 $tie_master $up_x $up_y]
dict set companions $tie $flop
join_pin $tie H $high
join_pin $flop D $data
join_pin $flop RESETN $up_clear
join_pin $flop SETN $high
set low [new_net eco14_up_force_low1]
join_pin $flop QN $low
move_pin $up_force_gate A2 $low

# Clear up_valid_q by the uplink's synchronizer
# Its D takes the next state ANDed with stage2 | scan_mode, formed beside
# the synchronizer from the two inverted terms. The AND is LVT, as up_ready
# reaches this D with some 13 ps to spare.
lassign [place_of $up_valid_flop] valid_x valid_y
set up_reset [new_net eco14_up_reset_n]
set gate [new_cell eco14_up_reset NAND2x1_ASAP7_75t_R $up_x $up_y]
join_pin $gate A $up_sync_low_net
join_pin $gate B $scan_mode_low_net
join_pin $gate Y $up_reset
set next_net [pin_net $up_valid_flop D]
set cleared [new_net eco14_up_valid_next]
set gate [new_cell eco14_up_valid_clear AND2x2_ASAP7_75t_L $valid_x $valid_y]
join_pin $gate A $next_net
join_pin $gate B $up_reset
join_pin $gate Y $cleared
move_pin $up_valid_flop D $cleared
puts "eco: [llength $new_insts] cells added"

# List the new registers for the finish step
set handle [open $build_dir/registers.tcl w]
puts $handle "set eco_registers [list [lmap flop $new_registers { $flop getName }]]"
close $handle

# Legalize the new cells with every start cell locked
proc legalize_new {block start_names} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new $block $start_names

# Bring each tie cell and inverter next to the flop that it serves
# The free sites are scattered, so the first pass can leave a tie cell 25 um
# from its flop, with a long wire into a set pin. The flops and gates stay
# where they are in the second pass.
set placed $start_names
foreach inst $new_insts {
    if {![dict exists $companions $inst]} { dict set placed [$inst getName] 1 }
}
dict for {inst flop} $companions {
    $inst setLocation {*}[$flop getLocation]
}
legalize_new $block $placed
foreach inst $new_insts {
    puts [format "eco: %s (%s) at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] {*}[scan_center $inst]]
}

# Repair the new nets' slew and load
# Every start cell and net is kept from the repair, so that it can only size
# the new cells or buffer the new nets.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [string match eco14_* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}
read_sdc -mode func $::env(ECO_SDC)
estimate_parasitics -placement
set test_ports [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $test_ports
repair_design {*}$limit_margins
set_case_analysis 0 $test_ports
foreach inst $kept_insts { $inst setDoNotTouch 0 }
foreach net $kept_nets { $net setDoNotTouch 0 }
legalize_new $block $start_names
check_placement -verbose
source flow/common/supplies.tcl

# Drop the wires of every net whose pins changed or moved
lassign $::eco_before cells_before nets_before
lassign [eco_snapshot $block] cells_after nets_after
set moved {}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
        dict set moved $name 1
    }
}
set route_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [dict get $nets_after $name]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [file dirname $pin]]} {
            set changed 1
            break
        }
    }
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend route_nets $name
}
set handle [open $build_dir/route_nets.txt w]
puts $handle [join $route_nets "\n"]
close $handle
puts "eco: [dict size $moved] cells new or changed, [llength $route_nets] nets to route"

# List the new cells for the route step
set handle [open $build_dir/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} { puts $handle [$inst getName] }
}
close $handle

# Save the edited, placed design for the route step
write_db $build_dir/eco_placed.odb
write_def $build_dir/eco_placed.def
puts "eco: wrote $build_dir/eco_placed.odb and eco_placed.def"
