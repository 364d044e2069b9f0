# Hold ECO on the routed database
# The router and the sign-off timer take the input budgets from the mean clock arrival of registers that they
# pick each on their own, so a register fed straight from an input port can meet hold in the router by a few ps
# and miss it at sign-off. Every such register whose hold slack from an input port lies under
# ECO_PORT_HOLD_MARGIN (ps) at the fast corner gets a hold buffer before its data pin, as does every SRAM input under
# ECO_SRAM_HOLD_MARGIN where a revision sets one. The new cells are
# legalized with every other cell locked, and only the nets that they cut are routed again.

source flow/setup.tcl
load_design route
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_PORT_HOLD_MARGIN)
extract_routed $platform_dir/rcx_patterns.rules

# Registers fed from input ports with too little hold slack
set ends {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match clk_* $name] || [string match rst_* $name]} continue
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $pin]} {
            dict set ends $pin [list $name [get_property $path slack]]
        }
    }
}
puts "eco_hold: [dict size $ends] registers fed from input ports with hold slack under $margin ps"

# SRAM inputs with too little hold slack, where a revision sets a margin for them
# Sign-off can read the hold slack at an SRAM's inputs, whose Liberty asks for about 50 ps, a few ps below the
# router's own figure after routing, which left tsu_l4p_lp_hs with 0.5 ps at fill_wdata[55] into a chroma bank.
set sram_margin $::env(ECO_SRAM_HOLD_MARGIN)
if {$sram_margin > 0} {
    set sram_ends 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            foreach path [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1 \
                    -slack_max $sram_margin] {
                set name [get_full_name $pin]
                if {![dict exists $ends $name]} {
                    dict set ends $name [list SRAM [get_property $path slack]]
                    incr sram_ends
                }
            }
        }
    }
    puts "eco_hold: $sram_ends SRAM inputs with hold slack under $sram_margin ps"
}
dict for {pin reason} $ends { puts [format "eco_hold: %-60s from %-16s slack %6.1f ps" $pin {*}$reason] }

# Pad each one between incremental global routes
global_route -start_incremental
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set touched {}
dict for {pin reason} $ends {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name eco_hold \
        -net_name eco_hold]
    lappend touched $net
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
    }
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route again the nets that the new cells cut
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_hold: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
save_design eco

# Extract and time
extract_routed $platform_dir/rcx_patterns.rules
with_scan_en_low {
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 > $reports_dir/eco_setup.rpt
}
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/eco_hold.rpt
with_scan_en_low { report_worst_slack -max }
report_worst_slack -min
