# Clock insertion delay and skew

set check_name clock_tree
source flow/common/kit.tcl
source scripts/checks/read_layout.tcl

# Limits in ps
set insertion_limits {core_clk 650 cfg_clk 450 adc_clk 380}
set partition_skew_limit 60
set block_skew_limit 120
set offset_tolerance 15

foreach name {CHECK_LEVEL CHECK_SDC CHECK_FIGURES} {
    if {![info exists ::env($name)]} { check_stop "$name is not set" }
}
set level $::env(CHECK_LEVEL)
if {$level ni {lane top}} { check_stop "CHECK_LEVEL must be lane or top" }
check_say "$level at the slow corner, with propagated clocks"

# Read the layout, the slow corner and the parasitics
# Every flavour's Liberty is read, so that no cell is left without timing.
set block [read_level_layout]
set kit_vts {RVT LVT SLVT}
foreach file [kit_liberty slow] { read_liberty $file }
if {$level eq "top"} {
    foreach name {fakeram_256x64 fakeregfile_64x64} { read_liberty $kit_lib_dir/$name.lib }
    if {![info exists ::env(LANE_LIB)]} { check_stop "LANE_LIB is not set" }
    check_input $::env(LANE_LIB)
    read_liberty $::env(LANE_LIB)
}
check_input $::env(CHECK_SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} { check_stop "SDC unreadable: $message" }
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
    check_input $::env(CHECK_SPEF)
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} { check_stop "SPEF unreadable: $message" }
} else {
    check_say "no SPEF given, so wires are estimated from the placement"
    source $kit_rc_file
    estimate_parasitics -placement
}

# Read the skew schedule
# Each line names register instances (a glob) and the offset in ps that the
# schedule gives their clock against the other registers of the same clock
# and level. A hash starts a comment.
set schedule {}
if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
    check_input $::env(SKEW_SCHEDULE)
    set handle [open $::env(SKEW_SCHEDULE)]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            check_stop "$::env(SKEW_SCHEDULE) line $number unreadable: $line"
        }
        lappend schedule $line
    }
    close $handle
    check_say "[llength $schedule] scheduled offsets"
} else {
    check_say "no skew schedule, so every register counts for skew"
}

proc scheduled_offset {instance} {
    foreach entry $::schedule {
        if {[string index [lindex $entry 0] 0] eq "@"} continue
        if {[string match [lindex $entry 0] $instance]} { return [lindex $entry 1] }
    }
    return ""
}

# Collect the clock arrival at each register of a clock
# Returns {instance arrival ..} for the registers of this level, in ps.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[string match u_lane* $instance] && $::level eq "top"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            check_stop "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $instance $arrival
    }
    return $arrivals
}

# Split the registers into free and scheduled ones
# A scheduled register must land within the tolerance of its offset from
# the mean arrival of the free registers.
proc split_sinks {clock arrivals} {
    set free {}
    set scheduled {}
    foreach {instance arrival} $arrivals {
        set offset [scheduled_offset $instance]
        if {$offset eq ""} {
            lappend free $arrival
        } else {
            lappend scheduled $instance $arrival $offset
        }
    }
    if {[llength $free] == 0} { check_stop "$clock has no register outside the schedule" }
    set mean [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
    set worst 0.0
    set worst_instance ""
    foreach {instance arrival offset} $scheduled {
        set error [expr {abs($arrival - $mean - $offset)}]
        if {$error >= $worst} {
            set worst $error
            set worst_instance $instance
        }
    }
    if {[llength $scheduled] > 0} {
        check_item "$::level $clock scheduled offsets" [expr {$worst <= $::offset_tolerance}] \
            [format "%d registers, worst %.1f ps off at %s" [expr {[llength $scheduled] / 3}] $worst $worst_instance] \
            [format "%.0f ps" $::offset_tolerance]
    }
    list [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [llength $free] [tcl::mathop::+ {*}$free]
}

# Judge the lane
# The lane's figures count from its own clock ports. Its skew is judged
# here, and its arrivals are kept for the top, which adds its own part.
if {$level eq "lane"} {
    set figures {}
    foreach clock {core_clk cfg_clk adc_clk} {
        if {[llength [get_clocks -quiet $clock]] == 0} { check_stop "the SDC defines no $clock" }
        lassign [split_sinks $clock [sink_arrivals $clock]] early late count
        check_say [format "%s: %d registers from %.1f to %.1f ps after the lane's port" $clock $count $early $late]
        check_item "lane $clock skew" [expr {$late - $early <= $partition_skew_limit}] \
            [format "%.1f ps over %d registers" [expr {$late - $early}] $count] "$partition_skew_limit ps"
        dict set figures $clock [list $early $late $count]
    }
    file mkdir [file dirname $::env(CHECK_FIGURES)]
    set handle [open $::env(CHECK_FIGURES) w]
    puts $handle $figures
    close $handle
    check_say "wrote the lane's arrivals to $::env(CHECK_FIGURES)"
    check_finish
}

# Read the lane's arrivals
check_input $::env(CHECK_FIGURES)
set handle [open $::env(CHECK_FIGURES)]
set lane_figures [read $handle]
close $handle
foreach clock {core_clk cfg_clk adc_clk} {
    if {[catch {dict get $lane_figures $clock} range] || [llength $range] != 3} {
        check_stop "$::env(CHECK_FIGURES) holds no arrivals of $clock"
    }
}

# Judge the top with its lanes
# Every insertion delay counts from the core_clk pin, since cfg_clk is
# divided on the block and has no pin of its own.
# Each lane's registers see the top's arrival at the lane's clock pin plus
# the lane's own arrivals. The converter clocks are one per lane.
set clock_means {}
set top_means {}
set lane_means {}
set lanes [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "rxfe_lane" ? [$inst getName] : [continue]} }]]
if {[llength $lanes] == 0} { check_stop "the top holds no lane" }
foreach lane_clock {core_clk cfg_clk adc_clk} {
    lassign [dict get $lane_figures $lane_clock] lane_early lane_late lane_count
    set ends {}
    set top_range {}
    set sum 0.0
    set total 0
    if {$lane_clock ne "adc_clk"} {
        if {[llength [get_clocks -quiet $lane_clock]] == 0} { check_stop "the SDC defines no $lane_clock" }
        lassign [split_sinks $lane_clock [sink_arrivals $lane_clock]] early late count free_sum
        set top_range [list $early $late $count]
        set sum $free_sum
        set total $count
        check_say [format "%s: %d top registers from %.1f to %.1f ps" $lane_clock $count $early $late]
        check_item "top $lane_clock skew" [expr {$late - $early <= $partition_skew_limit}] \
            [format "%.1f ps over %d registers" [expr {$late - $early}] $count] "$partition_skew_limit ps"
        lappend ends $early $late
    }
    if {$total > 0} { dict set top_means $lane_clock [expr {$sum / $total}] }
    set lane_sum 0.0
    set lane_total 0
    set worst_insertion 0.0
    set worst_lane ""
    foreach lane $lanes {
        set index [string index $lane end]
        set pin [get_pins $lane/$lane_clock]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { check_stop "no clock arrival at $lane/$lane_clock" }
        check_say [format "%s: %.1f ps at %s, so %.1f to %.1f ps at its registers" \
            $lane_clock $arrival $lane/$lane_clock [expr {$arrival + $lane_early}] [expr {$arrival + $lane_late}]]
        set insertion [expr {$arrival + $lane_late}]
        if {$insertion > $worst_insertion} {
            set worst_insertion $insertion
            set worst_lane $lane
        }
        if {$lane_clock ne "adc_clk"} {
            lappend ends [expr {$arrival + $lane_early}] $insertion
            set sum [expr {$sum + $lane_count * ($arrival + ($lane_early + $lane_late) / 2.0)}]
            incr total $lane_count
            set lane_sum [expr {$lane_sum + $lane_count * ($arrival + ($lane_early + $lane_late) / 2.0)}]
            incr lane_total $lane_count
        }
    }
    if {$top_range ne "" && [lindex $top_range 1] > $worst_insertion} {
        set worst_insertion [lindex $top_range 1]
        set worst_lane "the top's own registers"
    }
    set limit [dict get $insertion_limits $lane_clock]
    check_item "top $lane_clock insertion" [expr {$worst_insertion <= $limit}] \
        [format "%.1f ps at %s" $worst_insertion $worst_lane] "$limit ps"
    if {$total > 0} { dict set clock_means $lane_clock [expr {$sum / $total}] }
    if {$lane_total > 0} { dict set lane_means $lane_clock [expr {$lane_sum / $lane_total}] }
    if {[llength $ends] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]
        check_item "block $lane_clock skew" [expr {$spread <= $block_skew_limit}] \
            [format "%.1f ps over the top's and the lanes' registers" $spread] "$block_skew_limit ps"
    }
}

# Judge the scheduled offsets between clocks and levels
# A line '@CLOCK offset' puts the mean arrival of every register of CLOCK,
# the top's and the lanes', that far from the mean of core_clk's. A line
# '@CLOCK:top offset' puts the mean of the top's own registers of CLOCK that
# far from the mean of the lanes' registers of CLOCK.
foreach entry $schedule {
    set name [lindex $entry 0]
    if {[string index $name 0] ne "@"} continue
    if {[regexp {^@([a-z_0-9]+):top$} $name -> clock]} {
        if {![dict exists $top_means $clock] || ![dict exists $lane_means $clock]} {
            check_stop "the skew schedule offsets the top's $clock registers, but the top or the lanes have none"
        }
        set realized [expr {[dict get $top_means $clock] - [dict get $lane_means $clock]}]
        check_say [format "%s: the top's registers' mean arrival %.1f ps, the lanes' %.1f ps" $clock \
            [dict get $top_means $clock] [dict get $lane_means $clock]]
        check_item "top $clock offset from the lanes" [expr {abs($realized - [lindex $entry 1]) <= $offset_tolerance}] \
            [format "%.1f ps, scheduled %.1f ps" $realized [lindex $entry 1]] [format "%.0f ps" $offset_tolerance]
        continue
    }
    if {![regexp {^@([a-z_0-9]+)$} $name -> clock]} {
        check_stop "the skew schedule line $name names no clock"
    }
    if {![dict exists $clock_means $clock] || ![dict exists $clock_means core_clk]} {
        check_stop "the skew schedule offsets $clock, which has no registers here"
    }
    set realized [expr {[dict get $clock_means $clock] - [dict get $clock_means core_clk]}]
    check_say [format "%s registers' mean arrival %.1f ps, core_clk's %.1f ps" $clock \
        [dict get $clock_means $clock] [dict get $clock_means core_clk]]
    check_item "$clock offset from core_clk" [expr {abs($realized - [lindex $entry 1]) <= $offset_tolerance}] \
        [format "%.1f ps, scheduled %.1f ps" $realized [lindex $entry 1]] [format "%.0f ps" $offset_tolerance]
}
check_finish
