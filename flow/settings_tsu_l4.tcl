# Kemnay-TSU derivative tsu_l4: the settings that differ from A0's

# Outline
# The strip keeps A0's core height of 318 rows. The width is the core area at 53% over that height, rounded up
# to whole sites, from the derivative's own synthesis (the specification, section Derivative tsu_l4), frozen
# at the derivative's RTL freeze.
set ::env(CORE_WIDTH) 350.19
set ::env(CORE_HEIGHT) 85.86

# The pins of the released layout, from its pin table, so that a new layout of changed RTL keeps them
set ::env(PIN_TABLE) flow/pins_tsu_l4.txt

# The derivative taps no spare cells, so no nets are kept by name.
set ::env(KEEP_NETS) {}
set ::env(KEEP_NETS_FOUND) 0

# Tag store and fill staging below the control gap, with the request, walker and issue stages that feed the
# tag compare and the fill, and the logic that only these units drive or only they feed. The lanes and the
# filter use the rest of the length.
set ::env(GAP_REGIONS) {{south INCLUSIVE {u_front.u_tags.* u_front.u_fill.* u_front.u_walker.* u_front.u_issue.*
    u_front.u_request.*}}}

# Hold ECO after routing: registers fed straight from input ports get a hold buffer where the router leaves them
# under 15 ps of hold slack, which covers the 6.7 ps by which sign-off read such a path tighter
set ::env(ECO_PORT_HOLD_MARGIN) 15
set ::env(FINISH_FROM) eco

# The same ECO pads every SRAM input that the router leaves under 10 ps of hold slack at the fast corner, since
# sign-off read three fill-data paths into a chroma SRAM 1.6 ps short after the reset change
set ::env(ECO_SRAM_HOLD_MARGIN) 10
