# Kemnay-TSU layout constraints

source constraints/tsu_func.sdc

# Free the scan enable again, so that repair sees the shift paths of the stitched chains (hold) and builds
# the scan enable tree. scan_mode stays low, since the reset bypass that it selects is timed in neither mode.
unset_case_analysis [get_ports scan_en]
