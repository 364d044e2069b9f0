# Kemnay-TSU derivative tsu_l4p: the settings that differ from A0's

# Outline
# A 4:1 strip at 53%, from the derivative's own synthesis with all fourteen SRAMs, height in whole rows and width
# in whole sites (the specification, section Derivative tsu_l4p), frozen at the derivative's RTL freeze.
set ::env(CORE_WIDTH) 378.324
set ::env(CORE_HEIGHT) 94.77

# The probe queue's two SRAMs stand in the control gap, back to back with the C0 C1 pair, and the rest of the gap
# stays open for the request and fill wires.
set ::env(QUEUE_SRAMS) {u_front.u_probe_queue.* west}

# The pins of the released layout, from its pin table (make l4p-pin-table), so that a new layout keeps them and
# tsu_l4p_lp and its derivatives keep sharing them
set ::env(PIN_TABLE) flow/pins_tsu_l4p.txt

# The derivative taps no spare cells, so no nets are kept by name.
set ::env(KEEP_NETS) {}
set ::env(KEEP_NETS_FOUND) 0

# The register block at the west end of the south band, beside the AXI, clock, reset and scan pins, so that every
# scan chain can start and end beside its ports. A region for the front end below the control gap, as in
# tsu_l4, held 22,700 cells in 4,400 um2 and packed the rest of the block into the middle 60% of the length.
set ::env(GAP_REGIONS) {{west:35 INCLUSIVE {u_regs_axi.* u_regs_core.* u_axi_reset_sync.* u_core_reset_sync.*}}}

# Spread the cells over the whole length. At A0's 0.62 the placer left the south band empty for 80 um at each
# end.
set ::env(PLACE_DENSITY) 0.55

# Scan chains start and end within 20 um of their ports
set ::env(SCAN_PORT_REACH) 20.0

# The clk_axi delay chain at the west pins came out 29 ps slower after routing than its estimate and clk_core
# 15 ps faster, so a match within 2 ps at the clock tree read 41.4 ps late on the routed layout (run l4p-1).
# One buffer (about 25 ps) less is aimed for. Since the chain-15 head flop is moved to scan_in[15] at placement,
# seven buffers stopped 8.8 ps early by the estimate read 37.7 ps late on the routed layout (run 34), so the chain
# stops one buffer earlier again.
set ::env(CLK_AXI_EARLY) 50.0

# Hold ECO after routing, as in tsu_l4
set ::env(ECO_PORT_HOLD_MARGIN) 15
set ::env(FINISH_FROM) eco
