# Kemnay-TSU revision A0: the settings that differ from the shared ones

# Pins
# The pins of the released layout, from its pin table, so that a new layout of changed RTL keeps them for the
# chip and for B0, which takes A0's pins
set ::env(PIN_TABLE) flow/pins_tsu.txt
