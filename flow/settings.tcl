# Kemnay-TSU layout settings

# Platform
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Floorplan
# Utilization counts cells (scan flops included), taps and SRAMs over the core.
set ::env(CORE_UTILIZATION) 53
set ::env(CORE_ASPECT_RATIO) 0.25
set ::env(CORE_MARGIN) 2.16
set ::env(SRAM_CHANNEL) 15.0
set ::env(CONTROL_GAP_MIN) 40.0
# SRAMs outside the datapath's row of twelve, as an instance pattern and the side of the control gap they take
# (none in A0)
set ::env(QUEUE_SRAMS) {}
# Standard-cell rows kept between the SRAM row and the core's north edge, in um (none in A0)
set ::env(SRAM_ROW_NORTH_BAND) 0

# Outline fixed at RTL freeze, from the synthesis of the frozen RTL at 53% (the specification, section
# Floorplan). The floorplan reports the utilization that the current netlist gives in it.
set ::env(CORE_WIDTH) 343.17
set ::env(CORE_HEIGHT) 85.86
set ::env(MACRO_ROWS_HALO_X) 0.54
set ::env(MACRO_ROWS_HALO_Y) 1.08
set ::env(TAPCELL_DISTANCE) 25

# Pins
set ::env(IO_PLACER_H) {M4 M6}
set ::env(IO_PLACER_V) {M5 M7}
# A table of pins to take as they are, in place of the pin placer (none in A0)
set ::env(PIN_TABLE) {}

# Placement
set ::env(PLACE_DENSITY) 0.62
# Placement regions at the control gap: band, region type and instance name patterns (none in A0). The gap is the
# widest space between the SRAMs that match GAP_MACROS.
set ::env(GAP_REGIONS) {}
set ::env(GAP_MACROS) *

# Nets that the metal-only revision taps, kept by name through every repair
set ::env(KEEP_NETS) {u_front.u_issue.chroma_two_word* u_front.u_issue.chroma_hit_lo* u_front.u_issue.chroma_hit_hi*
    u_front.u_issue.conflict_any u_front.u_issue.stall u_regs_core.status_clear u_regs_axi.status_read_sel}
set ::env(KEEP_NETS_FOUND) 16

# Scan
# Where SCAN_PORT_REACH is set (um), each chain starts and ends at the free flops of its domain nearest to its
# scan ports, within that distance, so that no scan port drives or is driven by a long wire inside the block.
set ::env(SCAN_CHAINS) 16
set ::env(SCAN_PORT_REACH) {}
# At placement, an end flop that lies beyond the reach is moved to this many um inside it, since legalization,
# repair and the clock tree stage move it by up to a few um
set ::env(SCAN_PORT_PULL) 5.0

# Spare islands
# The gates are sized at placement, and the clock tree and hold repair then add about 6% of cell area, so 2.2%
# at placement keeps them above 2% of the routed cell area.
set ::env(SPARE_PITCH) 20.0
set ::env(SPARE_AREA_SHARE) 0.022
set ::env(SPARE_FLOPS) 16

# Clock tree
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::env(CTS_MAX_SKEW) 30
# Further options of the tree builder (none in A0)
set ::env(CTS_OPTIONS) {}
# Tree structure: the tree builder's own (builder), or the planned trunk to the middle of the strip with a
# balanced tree to taps and the builder's local trees under them (trunk, flow/cts_trunk.tcl)
set ::env(CTS_STRUCTURE) builder
# The SRAMs need 50 ps of hold on their inputs, so their clock edge aims this far (ps) ahead of the registers'.
set ::env(SRAM_CLOCK_LEAD) 40.0
# clk_axi is matched to clk_core at the transfer registers; this many ps of the match are left early (a revision's
# settings may raise it)
set ::env(CLK_AXI_EARLY) 0.0

# Timing
# Layout constraints: the clocks, port budgets and modes that every stage times against
set ::env(LAYOUT_SDC) constraints/tsu_layout.sdc
# Hold scan_en low while setup is repaired and cells are placed by timing (off in A0)
set ::env(SETUP_SCAN_EN_LOW) 0

# Routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4

# Layers whose global-route capacity is reserved otherwise than the 0.25 of the others, as layer and share (none in A0)
set ::env(ROUTE_LAYER_ADJUSTMENTS) {}
# Write where the global route after repair overflows, gcell edge by edge (off in A0)
set ::env(ROUTE_CONGESTION_REPORT) 0

# Hold margin (ps) at the SRAM inputs for the hold ECO after routing (none in A0)
set ::env(ECO_SRAM_HOLD_MARGIN) 0

# The stage that the fill starts from: route, or eco where a derivative pads hold after routing
set ::env(FINISH_FROM) route

# Fill, decaps first, in both thresholds so every implant gap closes
set ::env(FILL_CELLS) {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend ::env(FILL_CELLS) ${cell}_ASAP7_75t_$vt
    }
}

# A derivative's settings, which replace the ones above where they differ
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
