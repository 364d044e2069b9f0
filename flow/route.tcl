# Routing

source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose

# Repair on the global routes, then route again where cells moved
# The HB delay cells are allowed for hold here too, as in the clock tree stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -global_routing
with_scan_en_low { repair_timing -setup }
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement -verbose
set congestion_options {}
if {$::env(ROUTE_CONGESTION_REPORT)} {
    set congestion_options [list -congestion_report_file $reports_dir/route_congestion.rpt]
}
global_route -congestion_iterations 50 -verbose {*}$congestion_options

# Route in detail
detailed_route -output_drc $reports_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Repair on extracted wires
# Hold repaired on global routes still missed by a few ps at ports and SRAM inputs once extracted, so one more round runs on
# the routed wires.
repair_routed $platform_dir/rcx_patterns.rules 6

# Report
with_scan_en_low {
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 > $reports_dir/route_setup.rpt
}
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/route_hold.rpt
save_design route
