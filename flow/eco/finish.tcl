# ECO finish: fill, views and timing

source flow/top/setup.tcl
source flow/common/stage_report.tcl
set build_dir $::env(ECO_DIR)
set flow_corners $repair_corners
read_top_lefs
read_def $::env(FINISH_DEF)
read_top_libraries
read_modes
read_sdc -mode func $::env(ECO_SDC)
set block [ord::get_db_block]
set top_clocks {core_clk cfg_clk}
puts "eco finish: read $::env(FINISH_DEF)"

# Fill the rows again
filler_placement $kit_fill_cells
source flow/common/supplies.tcl
check_placement -verbose

# Mend slew misses on the routed wires by Vt
# A start net that gained a load or was routed around the held wires can end
# a few ps over a slew limit. Its driver takes the LVT flavour of its own
# cell, which has the same footprint and pins, so no cell moves and no wire
# changes. At most three rounds; what is left fails the stage below.
extract_wires $build_dir/mend.spef
set test_ports [get_ports {scan_mode scan_en scan_in[*]}]
for {set round 1} {$round <= 3} {incr round} {
    unset_case_analysis $test_ports
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    set_case_analysis 0 $test_ports
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} { error "eco finish: no cell [file dirname $pin]" }
        set driver [[[$inst findITerm [file tail $pin]] getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
    }
    if {[dict size $drivers] == 0} break
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L faster]} {
            puts "eco finish: $name ($master) has no faster flavour"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $faster]
        puts "eco finish: round $round, $name from $master to $faster"
    }
    extract_wires $build_dir/mend.spef
}

# Write the ECO's database and views
write_final_views eco
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_limits.rpt
source $::env(ECO_CONE)
set new_registers [lmap name $eco_registers { $block findInst $name }]
set new_paths [open $build_dir/reports/eco_new_paths.rpt w]
foreach register $new_registers {
    set data_net [get_nets [[[$register findITerm D] getNet] getName]]
    foreach delay {max min} {
        with_output_to_variable text { report_checks -through $data_net -path_delay $delay -digits 1 }
        puts $new_paths $text
    }
}
foreach port {s_axil_bresp[1] s_axil_rresp[1]} {
    foreach delay {max min} {
        with_output_to_variable text { report_checks -to [get_ports $port] -path_delay $delay -digits 1 }
        puts $new_paths $text
    }
}
close $new_paths
stage_report eco $top_clocks

# Judge the routed ECO
# The stage fails on any setup, hold, slew or load miss, to be mended by a
# change to this script, not by a blind repair of the released layout.
# Limits are read with the test ports free, as sign-off reads them.
set test_ports [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $test_ports
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set_case_analysis 0 $test_ports
set limit_misses [regexp -all -line {VIOLATED} $limits]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations" $setup_wns $hold_wns $limit_misses]
if {$setup_wns < 0 || $hold_wns < 0 || $limit_misses > 0} {
    error "eco: the routed ECO misses timing or a limit"
}
