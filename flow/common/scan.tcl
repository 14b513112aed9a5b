# Scan insertion by database edits

# Scan twin of a flop master, or an empty string
# DFFHQNxN has the same data function as SDFHxN with SE low, so the swap keeps
# every register's name and polarity.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RLS]+)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

# Area added by swapping every flop, in square microns
proc scan_extra_area {block} {
    set db [ord::get_db]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set extra 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} continue
        set twin_master [$db findMaster $twin]
        set extra [expr {$extra + double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $extra
}

# Replace each flop by its scan twin under the same name
# The scan enable goes to every SE pin. SI stays open until stitching. Flops
# whose names match a pattern of keep_out stay as they are, off the chains.
proc scan_swap {block enable_port {keep_out {}}} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    set kept 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        if {[llength [lmap pattern $keep_out { expr {[string match $pattern $name] ? 1 : [continue]} }]] > 0} {
            puts "scan: $name kept off the chains"
            incr kept
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus $status
        }
        incr count
    }
    puts "scan: swapped $count flops for scan flops"
    return $count
}

# Centre of an instance in microns
proc scan_center {inst} {
    set box [$inst getBBox]
    set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flops along a snake through a stripe: down the left half, up the right
proc scan_order {flops x_min x_max} {
    set middle [expr {($x_min + $x_max) / 2.0}]
    set down {}
    set up {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        if {$x < $middle} {
            lappend down [list $y $x $inst]
        } else {
            lappend up [list $y $x $inst]
        }
    }
    set order {}
    foreach item [lsort -real -decreasing -index 0 $down] { lappend order [lindex $item 2] }
    foreach item [lsort -real -increasing -index 0 $up] { lappend order [lindex $item 2] }
    return $order
}

# Connect a net between two terminals, creating it when needed
proc scan_link {block from_iterm to_iterm name} {
    set net [$from_iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $from_iterm connect $net
    }
    $to_iterm connect $net
}

# Stitch chains by location
# chains: list of {clock index ..}. Returns {index clock {flop ..} ..} in
# shift order, from scan_in to scan_out. Flops of one clock share its chains, which
# split the die into vertical stripes and snake from the north edge down and
# back up to it. A synchronizer's first stage never ends a chain.
proc scan_stitch {block chains first_stage_pattern buffer_master} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_x0 [expr {[$die xMin] / double($dbu)}]
    set die_x1 [expr {[$die xMax] / double($dbu)}]

    # Group the scan flops by clock
    set stitched 0
    set result {}
    set per_clock {}
    foreach {clock index} $chains {
        dict lappend per_clock $clock $index
    }
    dict for {clock indexes} $per_clock {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
                lappend flops $inst
            }
        }
        set flops [lsort -unique $flops]
        set total [llength $flops]
        if {$total == 0} {
            error "scan: no scan flop on $clock"
        }

        # Split by x into one stripe per chain
        set sorted [lmap inst $flops { list [lindex [scan_center $inst] 0] $inst }]
        set sorted [lmap item [lsort -real -index 0 $sorted] { lindex $item 1 }]
        set count [llength $indexes]
        set start 0
        for {set k 0} {$k < $count} {incr k} {
            set stop [expr {($k + 1) * $total / $count}]
            set stripe [lrange $sorted $start [expr {$stop - 1}]]
            set start $stop
            set x_min [lindex [scan_center [lindex $stripe 0]] 0]
            set x_max [lindex [scan_center [lindex $stripe end]] 0]
            set order [scan_order $stripe $x_min $x_max]

            # Move a synchronizer first stage away from the chain end
            set last [expr {[llength $order] - 1}]
            set position $last
            while {$position > 0 && [string match $first_stage_pattern [[lindex $order $position] getName]]} {
                incr position -1
            }
            if {$position != $last} {
                set order [linsert [lreplace $order $position $position] end [lindex $order $position]]
            }

            # Wire scan_in, the flops and scan_out
            set index [lindex $indexes $k]
            set in_term [$block findBTerm "scan_in\[$index\]"]
            set in_net [$in_term getNet]
            if {$in_net eq "NULL"} {
                set in_net [odb::dbNet_create $block "scan_in_chain$index"]
                $in_term connect $in_net
            }
            set previous ""
            foreach inst $order {
                set si [$inst findITerm SI]
                if {$previous eq ""} {
                    $si connect $in_net
                } else {
                    scan_link $block [$previous findITerm QN] $si "scan_chain${index}_[$previous getId]"
                }
                set previous $inst
            }

            # Take scan_out off its tie
            # Synthesis may share one tie net between several constant
            # outputs, so the net and its tie go only when nothing is left.
            set out_term [$block findBTerm "scan_out\[$index\]"]
            set tied_net [$out_term getNet]
            if {$tied_net ne "NULL"} {
                $out_term disconnect
                set only_ties 1
                foreach iterm [$tied_net getITerms] {
                    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        set only_ties 0
                    }
                }
                if {[llength [$tied_net getBTerms]] == 0 && $only_ties} {
                    foreach iterm [$tied_net getITerms] {
                        set tie [$iterm getInst]
                        $iterm disconnect
                        odb::dbInst_destroy $tie
                    }
                    odb::dbNet_destroy $tied_net
                }
            }

            # Drive scan_out through a buffer of its own, because the last
            # flop's output net may already carry a functional port.
            set last_qn [$previous findITerm QN]
            if {[$last_qn getNet] eq "NULL"} {
                $last_qn connect [odb::dbNet_create $block "scan_chain${index}_last"]
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer$index"]
            [$buffer findITerm A] connect [$last_qn getNet]
            set out_net [odb::dbNet_create $block "scan_out_chain$index"]
            [$buffer findITerm Y] connect $out_net
            $out_term connect $out_net
            incr stitched [llength $order]
            lappend result $index $clock [lmap inst $order { $inst getName }]
            puts "scan: chain $index on $clock, [llength $order] flops"
        }
    }

    # Check that every scan flop is on a chain
    set open 0
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] eq "NULL"} {
            incr open
        }
    }
    if {$open > 0} {
        error "scan: $open scan flops on no chain"
    }
    puts "scan: $stitched flops on [expr {[llength $chains] / 2}] chains"
    return $result
}
