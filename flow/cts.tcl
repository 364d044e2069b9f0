# Clock tree

source flow/setup.tcl
load_design place
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the twelve SRAMs on a macro tree of their own, clocked well before the flops
# around them. They join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    lappend sram_clocks $inst [[$clock_pin getNet] getName]
    $clock_pin disconnect
}

# Build the trees
# Clock wires run on M5 and above, so estimate them there rather than by the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30 -apply_ndr none

# Hang each SRAM on the leaf net of the nearest ungated flop of its clock
proc ungated_flop_nets {block port} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set hops 0
        set source $net
        while {$source ne "NULL" && [llength [$source getBTerms]] == 0 && $hops < 16} {
            set driver ""
            foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { set source NULL; break }
            set source [[$driver findITerm A] getNet]
            incr hops
        }
        if {$source ne "NULL" && [[lindex [$source getBTerms] 0] getName] eq $port} {
            lassign [$inst getLocation] x y
            lappend nets [list $x $y $net]
        }
    }
    return $nets
}
set leaves [ungated_flop_nets $block clk_core]
foreach {inst net_name} $sram_clocks {
    if {$net_name ne "clk_core"} { error "cts: [$inst getName] was clocked by $net_name" }
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y [$box yMax]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    [$inst findITerm clk] connect $best
    puts [format "cts: %s on %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# Time against the built tree
# Port budgets count from the mean arrival at the registers, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc constraints/tsu_layout.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
    > $reports_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 > $reports_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
save_design cts
