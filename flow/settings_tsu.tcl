# Kemnay-TSU revision A0: the settings that differ from the shared ones

# Pins
# The pins of the released layout, from its pin table, so that a new layout of changed RTL keeps them for the
# chip and for B0, which takes A0's pins
set ::env(PIN_TABLE) flow/pins_tsu.txt

# Clock tree
# The seventh clk_axi delay buffer matched clk_axi to 12.7 ps late at the clock tree stage by its estimate, and
# routing made clk_core 20 ps faster, so the routed layout read 30.4 ps late (run 33). The chain stops while
# clk_axi is still up to 14 ps early by the estimate (run 34: 3.4 ps late on the routed layout).
set ::env(CLK_AXI_EARLY) 5.0
