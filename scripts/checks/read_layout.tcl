# Layout reader for the checks

# Read the kit, the macros and a level's DEF
# CHECK_DEF names the DEF. The top also needs the lane's LEF (LANE_LEF).
proc read_level_layout {} {
    global kit_tech_lef kit_cell_lefs kit_dir
    foreach name {CHECK_DEF} {
        if {![info exists ::env($name)]} { check_stop "$name is not set" }
    }
    set def $::env(CHECK_DEF)
    check_input $def
    read_lef $kit_tech_lef
    foreach file $kit_cell_lefs { read_lef $file }
    read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach name {fakeram_256x64 fakeregfile_64x64} { read_lef $kit_dir/lef/$name.lef }
    if {[info exists ::env(LANE_LEF)]} {
        check_input $::env(LANE_LEF)
        read_lef $::env(LANE_LEF)
    }
    if {[catch {read_def $def} message]} { check_stop "DEF unreadable: $message" }
    return [ord::get_db_block]
}

# Verdict helpers, in the format of the Python checks
set check_failed 0
set check_judged 0

proc check_say {text} {
    puts "$::check_name: $text"
}

proc check_stop {text} {
    puts "FAIL $::check_name: $text"
    puts "$::check_name: FAIL, the check could not run"
    exit 2
}

proc check_input {path} {
    if {![file isfile $path]} { check_stop "input $path is missing" }
    set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M"]
    puts "$::check_name: input $path ([file size $path] bytes, $stamp)"
}

# Read the open items
# A row 'CHECK:ITEM reason' of the pending list (CHECK_PENDING), with the
# item's label in underscores, keeps that item's miss open: it is printed as
# OPEN and fails nothing. Any other failed item still fails the check.
set check_open_rows {}
set check_open 0
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
    if {![file isfile $::env(CHECK_PENDING)]} { check_stop "pending list $::env(CHECK_PENDING) is missing" }
    set handle [open $::env(CHECK_PENDING)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+):(\S+)\s+\S} $line -> check item]} { lappend check_open_rows "$check:$item" }
    }
    close $handle
}

proc check_item {label passed figure limit} {
    incr ::check_judged
    set verdict [expr {$passed ? {PASS} : {FAIL}}]
    if {!$passed && "$::check_name:[string map {{ } _} $label]" in $::check_open_rows} {
        set verdict OPEN
        incr ::check_open
    } elseif {!$passed} {
        incr ::check_failed
    }
    puts "$verdict $label: $figure, limit $limit"
}

proc check_finish {} {
    if {$::check_judged == 0} { check_stop "nothing was judged" }
    if {$::check_failed > 0} {
        puts "$::check_name: FAIL, $::check_failed of $::check_judged items"
        exit 1
    }
    if {$::check_open > 0} {
        puts "$::check_name: OPEN, $::check_open of $::check_judged items missed and listed as pending"
        exit 0
    }
    puts "$::check_name: PASS, $::check_judged items"
    exit 0
}
