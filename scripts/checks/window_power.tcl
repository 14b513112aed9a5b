# Standard-cell power of one activity window

set check_name idle_power
source flow/common/kit.tcl
source scripts/checks/read_layout.tcl

foreach name {POWER_NETLISTS POWER_DESIGN POWER_SAIF POWER_SCOPE POWER_CORNER} {
    if {![info exists ::env($name)]} { check_stop "$name is not set" }
}

# Read the corner's Liberty, the netlists and the constraints
set kit_vts {RVT LVT SLVT}
foreach file [kit_liberty $::env(POWER_CORNER)] { read_liberty $file }
if {[info exists ::env(POWER_LIBS)]} {
    foreach file $::env(POWER_LIBS) {
        check_input $file
        read_liberty $file
    }
}
foreach file $::env(POWER_NETLISTS) {
    check_input $file
    if {[catch {read_verilog $file} message]} { check_stop "netlist unreadable: $message" }
}
if {[catch {link_design $::env(POWER_DESIGN)} message]} { check_stop "link failed: $message" }
if {[info exists ::env(POWER_SDC)]} {
    check_input $::env(POWER_SDC)
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(POWER_SDC)} message]} { check_stop "SDC unreadable: $message" }
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(POWER_SPEF)]} {
    foreach entry $::env(POWER_SPEF) {
        lassign [split $entry =] path file
        check_input $file
        if {$path eq ""} {
            set failed [catch {read_spef $file} message]
        } else {
            set failed [catch {read_spef -path $path $file} message]
        }
        if {$failed} { check_stop "SPEF unreadable: $message" }
    }
}

# Annotate the window's activity
check_input $::env(POWER_SAIF)
if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]} {
    check_stop "activity unreadable: $message"
}
report_activity_annotation

# Print the power by group, in mW
# report_power gives watts in columns internal, switching, leakage, total.
set report [report_power -digits 9]
puts $report
