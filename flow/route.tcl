# Routing

source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
read_sdc constraints/tsu_layout.sdc
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -verbose

# Repair on the global routes, then route again where cells moved
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -verbose

# Route in detail
detailed_route -output_drc $reports_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 > $reports_dir/route_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/route_hold.rpt
save_design route
