# Kemnay-TSU layout constraints, speed grade tsu_l4p_lp_hs at 1.30 GHz

source constraints/tsu_hs_func.sdc

# Free the scan enable again, so that repair sees the shift paths of the stitched chains (hold) and builds
# the scan enable tree. scan_mode stays low, since the reset bypass that it selects is timed in neither mode.
unset_case_analysis [get_ports scan_en]

# The released layout constraints also time the conflict OR 60 ps tighter, a reserve for the metal-only B0 edit
# of A0 (review finding R6). The speed grade carries the B0 conflict term in its RTL and is never edited from A0,
# so it keeps no such reserve.
