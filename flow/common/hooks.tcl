# Tool hooks

# Source a stage's hook from the folder that FLOW_HOOKS names, if any
# The hooks hold settings that only one tool knows, so the stages stay plain.
proc run_hook {stage} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}
