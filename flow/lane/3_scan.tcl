# Lane scan chains

source flow/lane/settings.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl
read_db $build_dir/2_pdn.odb
source flow/common/libraries.tcl
set block [ord::get_db_block]

# Swap the flops
scan_swap $block scan_en
source flow/common/supplies.tcl

# Read the constraints on the scan flops, whose clocks sort them into chains
read_sdc $func_sdc

# Place roughly for the chain order
puts "scan: first global placement"
global_placement -density $place_density -random_seed $place_seed -skip_io

# Stitch by location
set chains [scan_stitch $block $scan_chains $sync_first_stage $kit_hold_buffer]
source flow/common/supplies.tcl

# List the chains for the shift simulation
file mkdir $build_dir/reports
set listing [open $build_dir/reports/scan_chains.txt w]
foreach {index clock flops} $chains {
    puts $listing "chain $index $clock [llength $flops]"
    foreach flop $flops {
        puts $listing "  $flop"
    }
}
close $listing

write_db $build_dir/3_scan.odb
puts "scan: wrote $build_dir/3_scan.odb"
