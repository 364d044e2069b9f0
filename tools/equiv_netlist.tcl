# Netlist of a layout stage

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST) from $::env(EQUIV_DB)"
