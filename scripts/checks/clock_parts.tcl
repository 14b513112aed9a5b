# Parts of the cfg_clk insertion delay

# Name the points along the way
# Every cfg_clk register is clocked from the core_clk pin. The way passes the
# core_clk net up to the divider, the divider and its buffer, the
# configuration root mux and gates, the top's tree and, for a lane's
# registers, the lane's own tree.
proc pin_arrival {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { check_stop "[llength $pins] pins match $name, 1 expected" }
    set arrival [get_property $pins arrival_max_rise]
    if {![string is double -strict $arrival]} { check_stop "no clock arrival at $name" }
    return $arrival
}

proc first_leaf_load {hier_pin} {
    set net [get_nets $hier_pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} { check_stop "no leaf load on the net of $hier_pin" }
    set first ""
    set first_arrival 0
    foreach load $loads {
        set arrival [get_property $load arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        if {$first eq "" || $arrival < $first_arrival} {
            set first [get_full_name $load]
            set first_arrival $arrival
        }
    }
    if {$first eq ""} { check_stop "no clock arrival beyond $hier_pin" }
    return [list $first $first_arrival]
}

set divider_clock [get_full_name [get_pins u_clk_rst.u_div.toggle*/CLK]]
set divider [pin_arrival $divider_clock]
set divider_buffer [pin_arrival u_clk_rst.u_div.u_buf/Y]
set cfg_mux [pin_arrival u_clk_rst.u_cfg_mux.u_mux/Y]

# Find the latest cfg_clk register of each level
set latest {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set name [get_full_name $pin]
    set level top
    regexp {^(u_lane[0-3])/} $name -> level
    if {![dict exists $latest $level] || $arrival > [lindex [dict get $latest $level] 1]} {
        dict set latest $level [list $name $arrival]
    }
}
if {[dict size $latest] != 5} { check_stop "cfg_clk registers found in [dict size $latest] levels, 5 expected" }

# Share the insertion delay among the parts
# A lane's configuration clock leaves the divider's buffer through the lane's
# gate, the top's own registers through the configuration root mux.
set rows {}
foreach level [lsort [dict keys $latest]] {
    lassign [dict get $latest $level] register insertion
    if {$level eq "top"} {
        set gate $cfg_mux
        set gate_part "configuration root mux"
        set lane_edge $insertion
    } else {
        set index [string index $level end]
        set gate [pin_arrival u_clk_rst.u_lane${index}_cfg_gate.u_icg/GCLK]
        set gate_part "lane's gate"
        lassign [first_leaf_load $level/cfg_clk] edge_pin lane_edge
    }
    set parts [list \
        "core_clk pin to the divider" $divider \
        "divider and its buffer" [expr {$divider_buffer - $divider}] \
        $gate_part [expr {$gate - $divider_buffer}] \
        "top's tree" [expr {$lane_edge - $gate}] \
        "lane's tree" [expr {$insertion - $lane_edge}]]
    check_say [format "%s: %.1f ps at %s" $level $insertion $register]
    foreach {part delay} $parts {
        check_say [format "  %-32s %7.1f ps %5.1f%%" $part $delay [expr {100.0 * $delay / $insertion}]]
    }
}

# Time the paths between the two domains
# An offset of cfg_clk against core_clk shortens the setup of one direction
# and the hold of the other. The worst path of each direction is shown for
# each pair of levels: within the top, from the top into a lane and from a
# lane into the top, and within a lane. The top's own cfg_clk registers and
# the lanes' are clocked apart too, so cfg_clk's paths between the levels
# are shown as well.
proc path_level {pin} {
    expr {[regexp {^u_lane[0-3]/} [get_full_name $pin]] ? "lane" : "top"}
}
foreach {from to kind} {core_clk cfg_clk max cfg_clk core_clk max cfg_clk cfg_clk max
                         core_clk cfg_clk min cfg_clk core_clk min cfg_clk cfg_clk min} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
        -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} { check_stop "no $kind path from $from to $to" }
    set worst {}
    foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set pair "[path_level $start] to [path_level $end]"
        if {[dict exists $worst $pair]} continue
        dict set worst $pair [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end]]
    }
    set pairs {"top to top" "top to lane" "lane to top" "lane to lane"}
    if {$from eq $to} { set pairs {"top to lane" "lane to top"} }
    foreach pair $pairs {
        if {![dict exists $worst $pair]} {
            check_say [format "%s to %s %s, %s: no path" $from $to [dict get {max setup min hold} $kind] $pair]
            continue
        }
        lassign [dict get $worst $pair] slack start end
        check_say [format "%s to %s %s, %s: slack %.1f ps, %s to %s" $from $to [dict get {max setup min hold} $kind] \
            $pair $slack $start $end]
    }
}
check_say "the parts are a report, not a judgement"
exit 0
