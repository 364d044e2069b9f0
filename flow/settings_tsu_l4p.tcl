# Kemnay-TSU derivative tsu_l4p: the settings that differ from A0's

# Outline
# A 4:1 strip at 53%, from the derivative's own synthesis with all fourteen SRAMs, height in whole rows and width
# in whole sites (the specification, section Derivative tsu_l4p). No outline is frozen yet.
unset ::env(CORE_WIDTH)
unset ::env(CORE_HEIGHT)

# The probe queue's two SRAMs stand in the control gap, back to back with the C0 C1 pair, and the rest of the gap
# stays open for the request and fill wires.
set ::env(QUEUE_SRAMS) {u_front.u_probe_queue.* west}

# The derivative taps no spare cells, so no nets are kept by name.
set ::env(KEEP_NETS) {}
set ::env(KEEP_NETS_FOUND) 0

# The whole front end below the control gap between the C1 and C2 banks, with the logic that only it drives or
# only it feeds
set ::env(GAP_MACROS) u_datapath*
set ::env(GAP_REGIONS) {{south INCLUSIVE {u_front.u_lookup.* u_front.u_references.* u_front.u_miss_queue.*
    u_front.u_probe_queue.* u_front.u_fill.* u_front.u_walker.* u_front.u_issue.* u_front.u_request.*}}}

# Scan chains start and end within 20 um of their ports
set ::env(SCAN_PORT_REACH) 20.0

# Hold ECO after routing, as in tsu_l4
set ::env(ECO_PORT_HOLD_MARGIN) 15
set ::env(FINISH_FROM) eco
