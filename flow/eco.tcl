# Metal-only ECO on the final database

source flow/setup.tcl
load_design final
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# Note every cell and the pins of every net before the edits
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set places_before [cell_places $block]
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# Edit between incremental global routes
# The edits script (ECO_EDITS) rewires placed cells only. It may list pins in ::eco_report_through, whose worst
# paths close the report.
global_route -start_incremental
set ::eco_report_through {}
source $::env(ECO_EDITS)

# Refuse any added, removed, resized or moved cell
proc compare_places {before after when} {
    set faults 0
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            puts "eco: $name was removed $when"
            incr faults
        } elseif {[dict get $after $name] ne $place} {
            puts "eco: $name changed $when from {$place} to {[dict get $after $name]}"
            incr faults
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} { puts "eco: $name was added $when"; incr faults }
    }
    if {$faults > 0} { error "eco: $faults cells added, removed, resized or moved $when" }
    puts "eco: [dict size $after] cells unchanged in master and place $when"
}
compare_places $places_before [cell_places $block] "by the edits"

# Unroute the nets whose pins changed
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
}
puts "eco: [llength $touched] nets unrouted: [lsort $touched]"
global_route -end_incremental

# Route in detail
# Nothing is placed or filled again, so the rows keep their fill and every base layer stays as it was. The
# design is saved before extraction, which drops the router's patches.
detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
compare_places $places_before [cell_places $block] "after routing"
save_design $stage
write_verilog $::env(RESULTS_DIR)/$stage/tsu.v

# Extract and time
extract_routed $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 > $reports_dir/${stage}_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports_dir/${stage}_electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout violations"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Worst paths through the edited logic
set through_report [open $reports_dir/${stage}_paths.rpt w]
foreach pin $::eco_report_through {
    foreach {corner delay} {slow max fast min} {
        set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner] 0]
        if {$path eq ""} { error "eco: no timed path through $pin" }
        set line [format "eco: %-4s through %-40s slack %8.1f ps from %s to %s" $delay $pin \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $through_report $line
    }
}
close $through_report
