# Kemnay-TSU derivative tsu_l4p_lp: the settings that differ from tsu_l4p's

source flow/settings_tsu_l4p.tcl

# Pins
# The derivative keeps tsu_l4p's pins, layers and shapes exactly, so both abstracts have the same pins.
set ::env(PIN_TABLE) flow/pins_tsu_l4p.txt
