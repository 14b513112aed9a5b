# Functional ECO: SLVERR for unmapped register accesses

source flow/top/setup.tcl
source flow/common/stage_report.tcl
source flow/common/scan.tcl
source flow/common/eco.tcl

# Write every result into the ECO's own folder
# Release 1.2's stages stay as they are, so that make still rebuilds them
# byte for byte.
set start_db $::env(ECO_START)
set build_dir $::env(ECO_DIR)
set cone_file $::env(ECO_CONE)
set eco_sdc $::env(ECO_SDC)
file mkdir $build_dir/reports
set flow_corners $repair_corners
read_db $start_db
read_top_libraries
read_modes
read_sdc -mode func $eco_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set top_clocks {core_clk cfg_clk}
puts "eco: started from $start_db"

# Time the start layout
extract_wires $build_dir/start.spef
stage_report eco_start $top_clocks

source $cone_file
set start_cells [llength [$block getInsts]]

# Open the routed design for edits
puts "eco: removing fill"
remove_fillers
set ::eco_before [eco_snapshot $block]

# Find an instance of the start layout by name
proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the start layout" }
    return $inst
}

# Find the net behind an input port's buffer, or the port's own net
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc net_name {name} {
    string cat eco_ [regsub -all {[^A-Za-z0-9_]} $name _]
}

# Pick the net whose driving cell lies nearest a point
proc nearest_driven {nets x y} {
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gap [distance [$driver getInst] $x $y]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "eco: none of [llength $nets] nets has a driving cell" }
    return $best
}

proc distance {inst x y} {
    lassign [scan_center $inst] cell_x cell_y
    expr {abs($cell_x - $x) + abs($cell_y - $y)}
}

proc bterm_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the place of a start cell or port that a new cell connects to
proc reference_point {reference} {
    set value [string range $reference [expr {[string first : $reference] + 1}] end]
    switch -glob -- $reference {
        pin:* { return [scan_center [start_inst [file dirname $value]]] }
        port:* {
            set driver [[port_net $value] getFirstOutput]
            if {$driver ne "NULL"} { return [scan_center [$driver getInst]] }
            return [bterm_center $value]
        }
    }
    return {}
}

# Place each new cell at the mean of what it connects to
# Start cells, input buffers and the changed output pins stay where they
# are. The new cells move to the mean of their neighbours, over and over,
# until they settle, and legalization then takes the nearest free sites.
set fixed {}
set net_cells {}
foreach cell $eco_cells {
    lassign $cell name master connections
    dict set fixed $name {}
    foreach {pin reference} [join $connections] {
        set point [reference_point $reference]
        if {$point ne ""} { dict lappend fixed $name $point }
        if {[string match net:* $reference]} {
            set net [string range $reference 4 end]
            dict lappend net_cells $net $name
        }
    }
}
set all_points [concat {*}[dict values $fixed]]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points]}]
set positions {}
foreach cell $eco_cells { dict set positions [lindex $cell 0] [list $start_x $start_y] }
for {set round 0} {$round < 200} {incr round} {
    foreach cell $eco_cells {
        set name [lindex $cell 0]
        set points [dict get $fixed $name]
        dict for {net cells} $net_cells {
            if {[lsearch -exact $cells $name] < 0} continue
            foreach other $cells {
                if {$other ne $name} { lappend points [dict get $positions $other] }
            }
        }
        if {[llength $points] == 0} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        dict set positions $name [list $x $y]
    }
}
dict for {name point} $positions {
    puts [format "eco: %s aimed at (%.1f, %.1f) um" $name {*}$point]
}

# Create the new cells
# Registers keep their names and become scan flops. Gates and nets take an
# eco_ prefix, because the synthesized netlist's numbers mean other things in
# the start layout.
set new_insts {}
set new_registers {}
foreach cell $eco_cells {
    lassign $cell name master connections
    if {[lsearch -exact $eco_registers $name] >= 0} {
        set twin [scan_twin $master]
        if {$twin eq ""} { error "eco: $master has no scan twin" }
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        lappend new_registers $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [net_name $name]]
    }
    if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
    lassign [dict get $positions $name] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    dict set new_cells $name $inst
}

# Connect them
# The start registers that the cones read are weak flops with critical
# loads already, so each one's new loads hang on an isolation buffer placed
# beside it, and its own net gains one short pin.
set eco_isolation_buffer BUFx2_ASAP7_75t_R
set isolated {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [dict get $new_cells $name]
    foreach {pin reference} [join $connections] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
        set value [string range $reference [expr {[string first : $reference] + 1}] end]
        switch -glob -- $reference {
            net:* {
                set net [$block findNet [net_name $value]]
                if {$net eq "NULL"} { set net [odb::dbNet_create $block [net_name $value]] }
            }
            pin:* {
                # Hang the new loads of a start register on a buffer beside it
                if {![dict exists $isolated $value]} {
                    set driver [start_inst [file dirname $value]]
                    set start_net [[$driver findITerm [file tail $value]] getNet]
                    if {$start_net eq "NULL"} { error "eco: $value drives no net" }
                    set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] eco_isolate_[dict size $isolated]]
                    set isolated_net [odb::dbNet_create $block [$buffer getName]_net]
                    [$buffer findITerm A] connect $start_net
                    [$buffer findITerm Y] connect $isolated_net
                    $buffer setLocation {*}[$driver getLocation]
                    $buffer setPlacementStatus PLACED
                    lappend new_insts $buffer
                    dict set isolated $value $isolated_net
                    puts "eco: [$buffer getName] takes the new loads of $value"
                }
                set net [dict get $isolated $value]
            }
            port:* { set net [port_net $value] }
            clock:* {
                # Take the clock leaf and scan enable net, among those of the
                # registers on the same clock, whose drivers lie nearest
                lassign [dict get $positions $name] aim_x aim_y
                set clock_nets {}
                set enable_nets {}
                foreach peer [dict get $eco_clock_peers $value] {
                    set peer_inst [start_inst $peer]
                    dict set clock_nets [[$peer_inst findITerm CLK] getNet] 1
                    dict set enable_nets [[$peer_inst findITerm SE] getNet] 1
                }
                set net [nearest_driven [dict keys $clock_nets] $aim_x $aim_y]
                set scan_enable [nearest_driven [dict keys $enable_nets] $aim_x $aim_y]
                puts "eco: $name takes clock net [$net getName] and scan enable [$scan_enable getName]"
            }
            default { error "eco: unread connection $reference of $name" }
        }

        # Lift a kept net's dont_touch for the new load only
        set kept [$net isDoNotTouch]
        if {$kept} { $net setDoNotTouch 0 }
        $iterm connect $net
        if {$kept} { $net setDoNotTouch 1 }
    }
}

# Gate the response pins with their valids
# Each pin is the response flop AND its valid as the valid reaches its own
# port buffer, as the RTL writes it, so that the valid's flop keeps its
# load. The pin gets a port buffer and its tie cell goes. The nearest free
# sites lie some 45 um from the valids' gates and 65 um from the pins, so
# the gate and buffer are LVT and the buffer is a size up from the other
# outputs' to drive that wire.
set response_register [lindex $new_registers 0]
set response_net [odb::dbNet_create $block eco_slverr]
set response_inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_slverr_inverter]
[$response_inverter findITerm A] connect [[$response_register findITerm QN] getNet]
[$response_inverter findITerm Y] connect $response_net
$response_inverter setLocation {*}[$response_register getLocation]
$response_inverter setPlacementStatus PLACED
lappend new_insts $response_inverter
set removed 0
foreach {port valid} {s_axil_bresp[1] s_axil_bvalid s_axil_rresp[1] s_axil_rvalid} {
    set valid_buffer [[[$block findBTerm $valid] getNet] getFirstOutput]
    if {$valid_buffer eq "NULL" || ![string match BUF* [[[$valid_buffer getInst] getMaster] getName]]} {
        error "eco: $valid has no port buffer"
    }
    set valid_net [[[$valid_buffer getInst] findITerm A] getNet]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "eco: $port is driven by [$inst getName], not by a tie cell"
        }
        puts "eco: removing [$inst getName], the tie cell of $port"
        odb::dbInst_destroy $inst
        incr removed
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] [net_name ${port}_gate]]
    set gated_net [odb::dbNet_create $block [$gate getName]_net]
    [$gate findITerm A] connect $response_net
    [$gate findITerm B] connect $valid_net
    [$gate findITerm Y] connect $gated_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] [net_name ${port}_buffer]]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net

    # Place the buffer at the pin and the gate beside the valid's buffer
    set pin_box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $gate setLocation {*}[[$valid_buffer getInst] getLocation]
    foreach inst [list $gate $buffer] {
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
    }
    puts "eco: [$gate getName] gates the response with [$valid_net getName], and [$buffer getName] drives $port"
}

# Stitch each new register into the cfg_clk chain at its nearest link
# The chain is followed from its scan input, through buffers and inverters,
# from each flop's QN to the next flop's SI.
proc chain_flops {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set reached [list $net]
        set scan_inputs {}
        for {set i 0} {$i < [llength $reached]} {incr i} {
            foreach iterm [[lindex $reached $i] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend scan_inputs $iterm
                } elseif {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL" && [lsearch -exact $reached $output] < 0} { lappend reached $output }
                }
            }
        }
        if {[llength $scan_inputs] == 0} {
            set ends [lmap reached_net $reached { lmap bterm [$reached_net getBTerms] { $bterm getName } }]
            if {[lsearch -exact [concat {*}$ends] "scan_out\[$index\]"] < 0} {
                error "eco: chain $index stops after [llength $flops] flops, short of scan_out\[$index\]"
            }
            break
        }
        if {[llength $scan_inputs] > 1} { error "eco: chain $index forks after [llength $flops] flops" }
        set iterm [lindex $scan_inputs 0]
        lappend flops [list [$iterm getInst] $iterm]
        set net [[[$iterm getInst] findITerm QN] getNet]
        if {$net eq "NULL"} { error "eco: chain $index ends at [[$iterm getInst] getName] with no QN net" }
    }
    return $flops
}
set chain_index 7
foreach register $new_registers {
    set flops [chain_flops $block $chain_index]
    if {[llength $flops] < 2} { error "eco: chain $chain_index has [llength $flops] flops" }
    puts "eco: chain $chain_index holds [llength $flops] flops"
    lassign [scan_center $register] anchor_x anchor_y
    set best ""
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set before [lindex $flops $i 0]
        set after [lindex $flops [expr {$i + 1}] 0]
        lassign [scan_center $before] before_x before_y
        set detour [expr {[distance $before $anchor_x $anchor_y] + [distance $after $anchor_x $anchor_y] - [distance $after $before_x $before_y]}]
        if {$best eq "" || $detour < $best_detour} {
            set best $i
            set best_detour $detour
        }
    }
    set before [lindex $flops $best 0]
    lassign [lindex $flops [expr {$best + 1}]] after after_si
    set link_net [$after_si getNet]
    $after_si disconnect
    [$register findITerm SI] connect $link_net
    [$register findITerm SE] connect $scan_enable
    $after_si connect [[$register findITerm QN] getNet]
    puts [format "eco: %s stitched between %s and %s, places %d and %d of chain %d, %.1f um of detour" \
        [$register getName] [$before getName] [$after getName] [expr {$best + 1}] [expr {$best + 2}] $chain_index $best_detour]
}
puts "eco: [llength $new_insts] cells added, $removed removed"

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
set start_names {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} { dict set start_names [$inst getName] 1 }
}
legalize_new $block $start_names

# Repair the new nets' slew and load
# Every start cell and net is kept from the repair, so that it can only size
# the new cells or buffer the new nets, which run up to some 70 um from the
# start cells to the nearest free sites.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set new_net_names [lmap net [$block getNets] { if {[string match eco* [$net getName]]} { $net getName } else { continue } }]
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $new_net_names [$net getName]] >= 0} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}
# The functional mode holds the test ports by case analysis, and the timer
# then checks no slew on nets that they alone drive. Sign-off checks them,
# so the repair runs with the test ports free.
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
# Only these nets are routed again. The route step holds every other wire
# where it lies, as release 1.2 routed it.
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
