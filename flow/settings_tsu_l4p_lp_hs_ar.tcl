# Kemnay-TSU derivative tsu_l4p_lp_hs_ar: the settings that differ from tsu_l4p_lp_hs's

source flow/settings_tsu_l4p_lp_hs.tcl

# Outline
# The chip's slot, 10% below tsu_l4p's die: 326 rows of 0.27 um by 6,753 sites of 0.054 um inside the 2.16 um
# margin, a die of 368.982 x 92.340 um (34,071.8 um2, width over height 4.00). The specification, section
# Derivative tsu_l4p_lp_hs_ar, gives the derivation and the utilization that follows from it.
set ::env(CORE_WIDTH) 364.662
set ::env(CORE_HEIGHT) 88.02

# Pins
# tsu_l4p's pins on the same edges and layers in the same order on each, moved with the shorter edges and kept
# below the SRAM row on the west edge (scripts/pin_table_scale.py).
set ::env(PIN_TABLE) flow/pins_tsu_l4p_lp_hs_ar.txt

# Routing
# In the smaller core the speed grade's reserves (0.25, M6 0.15) left 11 tracks of overflow after repair, 9 of them
# over the probe queue's second SRAM, where the fill's write data to the banks cross the row on M6. M6 at 0.10 left
# 3 (two at the gap's north mouth, one beside L0's pins), and every other layer at 0.20 with it left 1; the
# detailed router stayed clean in both (trials ar-tA-m6 and ar-tA-r20 on the same clock tree database).
set ::env(ROUTE_LAYER_ADJUSTMENTS) {M2 0.20 M3 0.20 M4 0.20 M5 0.20 M6 0.10 M7 0.20}

# Hold ECO after routing
# The SRAM inputs, whose Liberty asks for about 50 ps of hold, read 2.6 ps at sign-off at FF with the router's own
# repair alone (trial ar-t1). Padding the 39 whose hold the router reads under 10 ps raised them to 6.9 ps, for
# 0.001 mW (trial ar-t1-sram).
set ::env(ECO_SRAM_HOLD_MARGIN) 10
