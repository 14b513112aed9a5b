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

proc check_item {label passed figure limit} {
    incr ::check_judged
    if {!$passed} { incr ::check_failed }
    puts "[expr {$passed ? {PASS} : {FAIL}}] $label: $figure, limit $limit"
}

proc check_finish {} {
    if {$::check_judged == 0} { check_stop "nothing was judged" }
    if {$::check_failed > 0} {
        puts "$::check_name: FAIL, $::check_failed of $::check_judged items"
        exit 1
    }
    puts "$::check_name: PASS, $::check_judged items"
    exit 0
}
