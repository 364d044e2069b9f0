# Placement

source flow/setup.tcl
load_design floorplan

# Place globally, timed
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Add the spare islands
source flow/spares.tcl

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
    > $reports_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports_dir/place_hold.rpt
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
save_design place

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
puts "place: congestion report in $reports_dir/place_congestion.rpt"
