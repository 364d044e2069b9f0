# Kemnay-TSU derivative tsu_l4p_lp: the settings that differ from tsu_l4p's

source flow/settings_tsu_l4p.tcl

# Clock tree
# The derivative and those built on it keep tsu_l4p's earlier aim for the clk_axi delay chain, with which their
# routed layouts match clk_axi within 30 ps (tsu_l4p_lp 7.3 ps in run 34)
set ::env(CLK_AXI_EARLY) 25.0

# Pins
# The derivative keeps tsu_l4p's pins, layers and shapes exactly, so both abstracts have the same pins.
set ::env(PIN_TABLE) flow/pins_tsu_l4p.txt

# Timing
# Forty-seven more register gates and the fourteen SRAM gates take scan_en at gate clocks up to 100 ps ahead of the
# registers', across the die from its pin. Setup repair chased those paths (-266 ps at the clock tree) and left the
# lanes at -110 ps (run l4p-lp-2), although sign-off times scan_en in shift mode alone.
set ::env(SETUP_SCAN_EN_LOW) 1
