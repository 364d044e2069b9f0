# Global-route overflow after repair, by place

# Replays the routing stage from the clock tree database up to its second global route, as flow/route.tcl runs
# it, and writes that route's congestion report to OVERFLOW_REPORT.
source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -verbose

# Repair as the routing stage does
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -global_routing
with_scan_en_low { repair_timing -setup }
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement

# Route again and report each overflowing gcell edge
global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(OVERFLOW_REPORT)
write_def [file rootname $::env(OVERFLOW_REPORT)].def
