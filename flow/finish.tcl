# Finishing

source flow/setup.tcl
load_design $::env(FINISH_FROM)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_design final

# Extract and time
extract_routed $platform_dir/rcx_patterns.rules
with_scan_en_low {
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 > $reports_dir/final_setup.rpt
}
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/final_hold.rpt
with_scan_en_low { report_worst_slack -max }
report_worst_slack -min
report_design_area
