# Clock tree

source flow/setup.tcl
load_design place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off the tree
# The tree builder would put the twelve SRAMs on a macro tree of their own, clocked well before the flops
# around them. They get their own drivers on the register tree once it is built.
# A gated SRAM keeps its gate, and the gate's clock input comes off the tree instead.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set clock_pin [[$iterm getInst] findITerm CLK]
            dict set sram_gates [$inst getName] [$iterm getInst]
        }
    }
    set net_name [[$clock_pin getNet] getName]
    if {$net_name ne "clk_core"} { error "cts: [$inst getName] is clocked by $net_name" }
    $clock_pin disconnect
    lappend srams $inst
}

# Build the trees
# Clock wires run on M5 and above, so estimate them there rather than by the platform's average.
set_wire_rc -clock -layer M5
if {$::env(CTS_STRUCTURE) eq "trunk"} {
    source flow/cts_trunk.tcl
} else {
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $::env(CTS_BUFFERS) \
        -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none {*}$::env(CTS_OPTIONS)
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival over register clock pins, late at the slow corner or early at the fast one
proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
    return [expr {$sum / [llength $pins]}]
}
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} { lappend pins $pin }
        }
    }
    return $pins
}

# Find the registers that transfer between the two clocks
proc transfer_clock_pins {clock} {
    set pins {}
    foreach {from to} {clk_core clk_axi clk_axi clk_core} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                set inst [get_cells -of_objects $end]
                foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
                    foreach pin_clock [get_property $pin clocks] {
                        if {[get_name $pin_clock] eq $clock} { lappend pins $pin }
                    }
                }
            }
        }
    }
    return [lsort -unique $pins]
}
set core_transfer [transfer_clock_pins clk_core]
set axi_transfer [transfer_clock_pins clk_axi]
puts "cts: [llength $core_transfer] clk_core and [llength $axi_transfer] clk_axi registers transfer between the clocks"

# Delay clk_axi to clk_core's insertion at those registers
# Buffers go between the clk_axi pin and its tree, one at a time, until clk_axi arrives within 9 ps of clk_core
# at the slow corner, less CLK_AXI_EARLY ps where routing is known to slow the chain more than the estimate. Each
# buffer adds about 25 ps there.
set axi_port_net [[$block findBTerm clk_axi] getNet]
set pin_box [[lindex [[$block findBTerm clk_axi] getBPins] 0] getBBox]
set pin_location [list [expr {double([$pin_box xMax]) / $dbu + 1.0}] [expr {double([$pin_box yMin]) / $dbu}]]
for {set added 0} {$added < 16} {incr added} {
    set core_late [mean_arrival $core_transfer arrival_max_rise]
    set axi_late [mean_arrival $axi_transfer arrival_max_rise]
    set core_early [mean_arrival $core_transfer arrival_min_rise]
    set axi_early [mean_arrival $axi_transfer arrival_min_rise]
    puts [format "cts: clk_axi delay %d buffers, late %.1f against %.1f ps, early %.1f against %.1f ps" \
        $added $axi_late $core_late $axi_early $core_early]
    if {$core_late - $axi_late < 9.0 + $::env(CLK_AXI_EARLY)} break
    insert_buffer -net [$axi_port_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $pin_location \
        -buffer_name clk_axi_delay -net_name clk_axi_delay
    estimate_parasitics -placement
}

# Clock the SRAMs early
# Each SRAM needs 50 ps of hold on its inputs, so its clock pin gets a buffer of its own from the tree net that
# brings the edge SRAM_CLOCK_LEAD ps ahead of the registers' mean.
set register_pins [register_clock_pins clk_core]
set register_late [mean_arrival $register_pins arrival_max_rise]
set sram_target [expr {$register_late - $::env(SRAM_CLOCK_LEAD)}]
set tree_nets {}
foreach net [$block getNets] {
    if {![string match clknet_*clk_core [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        lassign [$driver getLocation] x y
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        lappend tree_nets [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
    }
}
puts [format "cts: SRAM clocks aim at %.1f ps, %.1f ps before the registers' mean, from %d tree nets" \
    $sram_target $::env(SRAM_CLOCK_LEAD) [llength $tree_nets]]
proc pick_tree_net {tree_nets pin_x pin_y wanted} {
    set best ""
    set best_cost 1e12
    foreach candidate $tree_nets {
        lassign $candidate net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {abs($arrival - $wanted) + 0.3 * $distance}]
        if {$cost < $best_cost} { set best $candidate; set best_cost $cost }
    }
    return $best
}
# A gated SRAM's own gate takes the place of the buffer, already placed beside the pin.
set sram_buffers {}
set index 0
foreach inst $srams {
    set box [$inst getBBox]
    set pin_x [expr {double([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / $dbu}]
    set pin_y [expr {double([$box yMax]) / $dbu}]
    set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    if {[dict exists $sram_gates [$inst getName]]} {
        set buffer [dict get $sram_gates [$inst getName]]
        set input_pin CLK
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$inst findITerm clk] connect $net
        $buffer setLocation [expr {round(($pin_x + $side) * $dbu)}] [expr {round(($pin_y - 1.5) * $dbu)}]
        $buffer setPlacementStatus PLACED
        set input_pin A
    }
    set candidate [pick_tree_net $tree_nets $pin_x $pin_y [expr {$sram_target - 20.0}]]
    [$buffer findITerm $input_pin] connect [lindex $candidate 0]
    lappend sram_buffers [list $inst $buffer $pin_x $pin_y $input_pin]
    incr index
}

# Correct each pick by the buffer or gate delay that it really had
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry inst buffer pin_x pin_y input_pin
    set input [get_property [get_pins [$buffer getName]/$input_pin] arrival_max_rise]
    set output [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set candidate [pick_tree_net $tree_nets $pin_x $pin_y [expr {$sram_target - ($output - $input)}]]
    [$buffer findITerm $input_pin] disconnect
    [$buffer findITerm $input_pin] connect [lindex $candidate 0]
}
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry inst buffer pin_x pin_y input_pin
    set pin [get_pins [$inst getName]/clk]
    puts [format "cts: %s clock at %.1f ps late, %.1f ps early, from %s" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [[[$buffer findITerm $input_pin] getNet] getName]]
}

# Re-stitch the scan chains along the clock leaves
# Chains were stitched by location before the tree existed, so neighbouring flops often sit on different leaves
# and shift paths missed hold by the skew between them. Each domain's flops are now ordered leaf by leaf, the
# leaves in a snake over the die, and cut again into chains of equal length.
proc chain_flops {block net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[chain_flops $block $out] }
        }
    }
    return $found
}
set chain_members {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [chain_flops $block $net]
        if {[llength $next] != 1} break
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    dict set chain_members $chain $flops
}

# Cut the old scan connections and remove the buffers that served only them
foreach chain [dict keys $chain_members] {
    foreach flop [dict get $chain_members $chain] { [$flop findITerm SI] disconnect }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
}
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match {BUF*} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
        set again 1
    }
}
puts "cts: $removed scan buffers removed"

# Order flops leaf by leaf
proc leaf_order {flops dbu} {
    set leaves {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flop]
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members { set sum_x [expr {$sum_x + [lindex $member 0]}]; set sum_y [expr {$sum_y + [lindex $member 1]}] }
        lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
    }
    set columns {}
    foreach centre $centres { dict lappend columns [expr {int([lindex $centre 0] / 20.0)}] $centre }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set column_leaves [lsort -real -index 1 [dict get $columns $column]]
        if {!$upward} { set column_leaves [lreverse $column_leaves] }
        foreach centre $column_leaves {
            foreach member [lsort -real -index 0 [dict get $leaves [lindex $centre 2]]] { lappend order [lindex $member 2] }
        }
        set upward [expr {!$upward}]
    }
    return $order
}
set core_flops {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} { lappend core_flops {*}[dict get $chain_members $chain] }
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set axi_flops [dict get $chain_members $core_chains]

# Keep each chain's ends beside its ports, where the settings ask for it
set heads {}
set tails {}
if {$::env(SCAN_PORT_REACH) ne ""} {
    source flow/scan_ends.tcl
    set pools {}
    foreach {domain flops} [list clk_core $core_flops clk_axi $axi_flops] {
        dict set pools $domain [lmap flop $flops {
            lassign [$flop getLocation] x y
            list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flop
        }]
    }
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set domain [expr {$chain < $core_chains ? "clk_core" : "clk_axi"}]
        lassign [scan_port_ends $block $chain [dict get $pools $domain]] head tail rest
        dict set pools $domain $rest
        lappend heads [lindex $head 2]
        lappend tails [lindex $tail 2]
    }
    set core_flops [lmap flop [dict get $pools clk_core] { lindex $flop 2 }]
    set axi_flops [lmap flop [dict get $pools clk_axi] { lindex $flop 2 }]
}

set core_order [leaf_order $core_flops $dbu]
set new_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend new_chains [lrange $core_order [expr {$chain * [llength $core_order] / $core_chains}] \
        [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]]
}
lappend new_chains [leaf_order $axi_flops $dbu]
if {[llength $heads]} {
    set new_chains [lmap chain $new_chains head $heads tail $tails { list $head {*}$chain $tail }]
}

# Join the chains again
set chain 0
set leaf_hops 0
foreach flops $new_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set leaf ""
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set flop_leaf [[[$flop findITerm CLK] getNet] getName]
        if {$flop_leaf ne $leaf} { incr leaf_hops; set leaf $flop_leaf }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            [$flop findITerm QN] connect $net
        }
    }
    # Drive the scan output through a buffer of its own, as every switching port needs one.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    [$block findBTerm "scan_out\[$chain\]"] connect $out_net
    set last_flop [lindex $flops end]
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "cts: chain $chain holds [llength $flops] flops"
    incr chain
}
puts "cts: chains cross between leaves $leaf_hops times"

# Time against the finished tree
# The constraints are read again, since the port budgets follow the mean arrival that the edits above moved.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design

# Allow the hold buffers
# The platform's pattern for fractional drives also bars the HB delay cells, which pad a hold miss in one cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup, then hold at both corners
# Hold repair pads only the ends that miss the margin. Without -hold_missed_only it also pads ends that already
# meet it, which cost about 600 cells here and 1,100 at global routing.
with_scan_en_low { repair_timing -setup }
repair_timing -hold -hold_margin 5 -hold_missed_only

# Win back setup where hold cells sit on shared paths
# Hold repair pads port inputs at the register's D pin, which some registers share with a long internal path,
# and spends the setup slack there. A second round restores a margin for routing and pads what that undoes.
with_scan_en_low { repair_timing -setup -setup_margin 10 }
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set hold_cells 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { incr hold_cells } }
puts "cts: $hold_cells hold cells"
report_clock_skew
with_scan_en_low {
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
        > $reports_dir/cts_setup.rpt
}
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/cts_hold.rpt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 20 > $reports_dir/cts_hold_slow.rpt
with_scan_en_low { report_worst_slack -max }
report_worst_slack -min
with_scan_en_low { report_tns -max }
report_design_area
save_design cts
