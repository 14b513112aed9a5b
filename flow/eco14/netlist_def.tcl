# Unplaced design of a synthesized top

# Write the synthesized netlist as a design database, with no placement, so
# that the crossing check can read the patched synthesis before the ECO
# stage has made a layout
source flow/top/setup.tcl
read_top_lefs
read_verilog $::env(NETLIST_IN)
link_design rxfe_top
initialize_floorplan -die_area {0 0 1000 1000} -core_area {10 10 990 990} -site $kit_site
write_def $::env(NETLIST_DEF)
puts "netlist def: wrote $::env(NETLIST_DEF) with [llength [[ord::get_db_block] getInsts]] cells"
