# Kemnay-TSU speed grade tsu_l4p_lp_hs: the settings that differ from tsu_l4p_lp's

source flow/settings_tsu_l4p_lp.tcl

# Timing
# clk_core at 769.2 ps and clk_axi at 1538.4 ps, with the requirements' port budgets
set ::env(LAYOUT_SDC) constraints/tsu_hs_layout.sdc

# Routing
# Report the overflow that the global route leaves after repair, which should be none.
set ::env(ROUTE_CONGESTION_REPORT) 1
# tsu_l4p_lp's 48 tracks of overflow after repair all run horizontally over the probe queue's second SRAM and along
# its pin edge, where M6 is the only horizontal layer above the SRAM's blockage. M6 keeps 0.15 of its tracks in
# reserve in place of 0.25 (trial hs-t2 on the trial hs-t1 clock tree database: 43 tracks to 6, detailed route clean).
set ::env(ROUTE_LAYER_ADJUSTMENTS) {M6 0.15}

# Hold ECO after routing
# With tsu_l4p_lp's 15 ps, fill_data[108] met hold in the router and missed it by 0.3 ps at sign-off at FF
# (trial hs-t1), since the two take the port budgets from mean arrivals that they pick each on their own.
set ::env(ECO_PORT_HOLD_MARGIN) 25
