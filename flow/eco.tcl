# Metal ECO on the final database

# ECO_EDITS names a script with the edits (spare gates rewired, nets changed); ECO_SPEF optionally names the
# sign-off parasitics of the slow corner. The result is saved as the stage eco.
source flow/setup.tcl
load_design final
set ::clock_tree_built 1
read_sdc constraints/tsu_layout.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SPEF)]} { read_spef -corner slow $::env(ECO_SPEF) }
set block [ord::get_db_block]

# Note the pins of every net, and where they stand, before the edits
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [$iterm getName] {*}[[$iterm getInst] getLocation] }]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# Apply the edits between incremental global routes
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose

# Unroute the nets whose pins changed or moved
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets unrouted"
global_route -end_incremental

# Route in detail and fill again
detailed_route -output_drc $reports_dir/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
save_design eco
