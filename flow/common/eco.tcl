# Timing ECO on a routed database, shared by both levels

# Note each net's pins and each cell's place
proc eco_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    list $cells $nets
}

# Open the routed design for edits
proc eco_open {block} {
    puts "eco: removing fill"
    remove_fillers
    set ::eco_before [eco_snapshot $block]
    global_route -start_incremental
}

# Legalize, route the changed nets again and fill
proc eco_close {block stage} {
    global build_dir route_layers route_threads kit_fill_cells
    lassign $::eco_before cells_before nets_before

    # Cells that the edits left alone are locked, so their wires stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        set before [dict get $cells_before $name]
        if {[lindex $before 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    uplevel #0 source flow/common/supplies.tcl

    # Drop the wires of every net whose pins changed or moved
    lassign [eco_snapshot $block] cells_after nets_after
    set moved {}
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
            dict set moved $name 1
        }
    }
    set rewired 0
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
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco: [dict size $moved] cells new or changed, $rewired nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

    # Route the changed nets
    lassign [split $route_layers -] bottom_layer top_layer
    set_thread_count $route_threads
    puts "eco: detailed route"
    detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1
    set markers 0
    if {[file exists $build_dir/reports/${stage}_drc.rpt]} {
        set report [open $build_dir/reports/${stage}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "eco: $markers router DRC violations"
    if {$markers > 0} {
        error "eco: $markers router DRC violations left"
    }

    # Fill again
    filler_placement $kit_fill_cells
    uplevel #0 source flow/common/supplies.tcl
    check_placement -verbose
}
