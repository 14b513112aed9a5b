# Top level, scan capture mode

# Capture takes the shift mode's clocks, budgets and derates, with the
# chains' enable low, so that every register captures through its
# functional input and the root clock gates follow their own enables.
source [file join [file dirname [info script]] rxfe_top.shift.sdc]
set_case_analysis 0 [get_ports scan_en]
