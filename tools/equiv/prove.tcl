# Equivalence of a netlist with its RTL

package require json

set usage "usage: tclsh prove.tcl -design JSON -netlist FILE -job TEMPLATE -out DIR\
    \[-blackbox MODULE\].. \[-macro_lib FILE\].. \[-remove_port PORT\].. \[-hints DIR\]\
    \[-expect equivalent|different\]"

proc fail {message} {
    puts "equiv: FAILED: $message"
    exit 1
}

# Read the options
set design ""
set netlist ""
set template ""
set out ""
set expect equivalent
set boxes {}
set macro_libs {}
set removed_ports {}
set hints ""
foreach {option value} $argv {
    switch -- $option {
        -design      { set design $value }
        -netlist     { set netlist $value }
        -job         { set template $value }
        -out         { set out $value }
        -expect      { set expect $value }
        -blackbox    { lappend boxes $value }
        -macro_lib   { lappend macro_libs $value }
        -remove_port { lappend removed_ports $value }
        -hints       { set hints $value }
        default      { puts $usage; exit 2 }
    }
}
if {$design eq "" || $netlist eq "" || $template eq "" || $out eq ""} {
    puts $usage
    exit 2
}
if {$expect ni {equivalent different}} {
    puts $usage
    exit 2
}
foreach file [list $design $netlist $template {*}$macro_libs] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}
if {$hints ne "" && ![file isdirectory $hints]} {
    fail "the hint folder $hints is missing"
}

# Design files and top
set channel [open $design]
set description [json::json2dict [read $channel]]
close $channel
set top [dict get $description top]
set sources [dict get $description files]
puts "equiv: $top, netlist $netlist, expecting $expect"

# Libraries of the kit's slow corner
source [file join [file dirname [info script]] .. .. flow common kit.tcl]
set libraries {}
foreach file [concat $macro_libs [kit_liberty slow]] {
    lappend libraries [exec realpath $file]
}

# Work in the real folder, with the inputs one level below it, because the
# checker refuses paths through a symbolic link and inputs beside its job.
file mkdir $out
set work [exec realpath $out]
file delete -force $work/in $work/out
file mkdir $work/in $work/out

# Write the reference
puts "equiv: writing the reference from [llength $sources] files"
set command [list gatesyn ref --top $top --threads 4 \
    -o $work/in/ref.v --findings $work/in/ref.findings]
foreach file $libraries {
    lappend command --lib $file
}
foreach module $boxes {
    lappend command --blackbox $module
}
foreach port $removed_ports {
    lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$sources > $work/ref.log 2>@1}]} {
    fail "the reference was not written, see $work/ref.log"
}
set channel [open $work/in/ref.findings]
set findings [split [read $channel] \n]
close $channel
foreach kind {stop z undriven full_case parallel_case} {
    set lines [lsearch -all -inline -regexp $findings "^$kind "]
    if {[llength $lines] > 0} {
        fail "the reference has $kind findings: [lindex $lines 0]"
    }
}
set unknowns [llength [lsearch -all -regexp $findings {^x }]]
puts "equiv: reference written, $unknowns x findings (compared as free values)"

# Copy the netlist without the removed ports
# Removed outputs become plain wires, so the cells that drive them stay.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text header ports]} {
    fail "module $top not found in $netlist"
}
set port_list [string range $text {*}$ports]
foreach port $removed_ports {
    set kept {}
    foreach name [split $port_list ,] {
        if {[string trim $name] ne $port} {
            lappend kept $name
        }
    }
    if {[llength $kept] == [llength [split $port_list ,]]} {
        fail "port $port not found in the header of $top"
    }
    set port_list [join $kept ,]
}
set body [string range $text [expr {[lindex $header 1] + 1}] end]
foreach port $removed_ports {
    set pattern "(\\n\\s*)output(\\s+(?:\\\[\[^\\\]\]+\\\]\\s*)?$port\\s*;)"
    if {![regsub $pattern $body {\1wire\2} body]} {
        fail "no output declaration of $port in $netlist"
    }
}
set channel [open $work/in/net.v w]
puts -nonewline $channel [string range $text 0 [expr {[lindex $ports 0] - 1}]]
puts -nonewline $channel "$port_list);"
puts -nonewline $channel $body
close $channel
puts "equiv: netlist copied without [join $removed_ports {, }]"

# Synthesis stages as hints
set hint_key ""
if {$hints ne ""} {
    file copy -force $hints $work/in/stages
    set hint_key "hints: \['in/stages'\]\n"
}

# Write the job from the template
set channel [open $template]
set settings [read $channel]
close $channel
if {![regexp -line {^budget_wall_s:\s*(\d+)} $settings -> budget]} {
    fail "$template sets no budget_wall_s"
}

# Boxes that a macro Liberty defines come from it, because the hint stages
# can read no other definition.
set box_file ""
foreach module $boxes {
    set defined 0
    foreach file $macro_libs {
        if {![catch {exec grep -q -E "^\\s*cell\\s*\\(\"?$module\"?\\)" $file}]} {
            set defined 1
        }
    }
    if {!$defined} {
        set box_file ", 'in/ref.v.boxes'"
    }
}
set job "input_paths:\n"
append job "  - \['in/ref.v'$box_file\]\n"
append job "  - \['in/net.v'$box_file\]\n"
append job "verilog_design1_top: '$top'\n"
append job "verilog_design2_top: '$top'\n"
append job "liberty_files:\n"
foreach file $libraries {
    append job "  - '$file'\n"
}
append job "report_json: 'out/report.json'\n"
append job "log_file: 'out/eqcheck.log'\n"
append job $hint_key
append job $settings
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# Run the check
# The outer limit only catches a checker that overruns its own budget.
puts "equiv: proving in $work, budget $budget s"
cd $work
set start [clock seconds]
set limit [expr {$budget + 300}]
set channel [open "|timeout $limit eqcheck --config job.yaml 2>@1" r]
set log [open out/run.log w]
while {[gets $channel line] >= 0} {
    puts $line
    puts $log $line
}
close $log
set code 0
if {[catch {close $channel} message options]} {
    set status [lindex [dict get $options -errorcode] 0]
    if {$status eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    } else {
        fail "the checker did not run: $message"
    }
}
set seconds [expr {[clock seconds] - $start}]

# Read the verdict
set verdict "no report"
if {[file isfile out/report.json]} {
    set channel [open out/report.json]
    set report [json::json2dict [read $channel]]
    close $channel
    set verdict [dict get $report verdict]
    set memory [dict get $report resources peak_rss_mb]
    puts "equiv: $top: $verdict, exit $code, $seconds s, peak memory $memory MB"
} else {
    puts "equiv: $top: no report, exit $code, $seconds s"
}

# Judge the run
# Only exit 0 is a proof, and only exit 1 shows a real difference: any other
# end, an open point or a spent budget among them, fails either way.
if {$expect eq "equivalent"} {
    if {$code != 0 || $verdict ne "EQUIVALENT"} {
        fail "$top is not proved equal to its RTL"
    }
    puts "equiv: PASSED: $top proved equal to its RTL"
} else {
    if {$code != 1 || $verdict eq "EQUIVALENT"} {
        fail "the changed netlist of $top was not found different"
    }
    puts "equiv: PASSED: the changed netlist of $top was found different"
}
