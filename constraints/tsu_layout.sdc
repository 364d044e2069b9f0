# Kemnay-TSU layout constraints

source constraints/tsu_func.sdc

# Free the scan enable again, so that repair sees the shift paths of the stitched chains (hold) and builds
# the scan enable tree. scan_mode stays low, since the reset bypass that it selects is timed in neither mode.
unset_case_analysis [get_ports scan_en]

# Reserve room for the metal-only B0 conflict term (review finding R6). In the layout only, paths through the
# conflict OR are timed 60 ps tighter than the clock, so that the B0 gates can be spliced in front of it.
set_max_delay 781.7 -through [get_nets {u_front.u_issue.conflict_any}]
