# ECO route of the changed nets

source flow/top/setup.tcl
set build_dir $::env(ECO_DIR)
read_top_lefs
read_def $::env(ROUTE_DEF)
puts "eco route: read $::env(ROUTE_DEF)"

# Route globally and in detail
# Every other routed net is a special net here, so the router routes the
# changed nets alone and can neither move nor rip up a held wire.
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
global_route -verbose -congestion_report_file $build_dir/reports/eco_route_congestion.rpt
lassign [split $route_layers -] bottom_layer top_layer
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1

# Count the router's markers
set markers 0
if {[file exists $build_dir/reports/eco_route_drc.rpt]} {
    set report [open $build_dir/reports/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco route: $markers router DRC violations"
if {$markers > 0} {
    error "eco route: $markers router DRC violations left"
}
write_def $::env(ROUTED_DEF)
puts "eco route: wrote $::env(ROUTED_DEF)"
