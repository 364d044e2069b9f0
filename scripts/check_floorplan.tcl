# Floorplan and scan check

# Run as: openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF and PLACED_DEF set. PLACED_DEF
# may also be the final, filled layout, whose fill and decaps are left out of the cell area.
set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: ok    $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr ::failures
    }
}
proc um {value} { expr {double($value) / $::dbu} }
proc area_um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Read the settings and both databases
source flow/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform_dir/lef/fakeram_256x64.lef]
foreach lef $lefs { read_lef $lef }
read_def $::env(PLACED_DEF)
set placed [ord::get_db_block]
set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs { odb::read_lef $floorplan_db $lef }
set floorplan_chip [odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)]
if {$floorplan_chip eq "NULL"} { error "check_floorplan: cannot read $::env(FLOORPLAN_DEF)" }
set floorplan [$floorplan_chip getBlock]
set dbu [$placed getDefUnits]
puts "check_floorplan: read $::env(FLOORPLAN_DEF) and $::env(PLACED_DEF)"

# Settings
check {$::env(CORE_UTILIZATION) == 53} "utilization setting is $::env(CORE_UTILIZATION)%"
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
    "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check {$::env(SCAN_CHAINS) == 16} "$::env(SCAN_CHAINS) scan chains set"
check {$::env(SPARE_PITCH) <= 20} "spare island pitch is $::env(SPARE_PITCH) um"
check {$::env(SRAM_CHANNEL) == 15} "SRAM channel is $::env(SRAM_CHANNEL) um"

# Utilization at the floorplan
set core [$floorplan getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$floorplan getInsts] { set used [expr {$used + [area_um2 [$inst getMaster]]}] }
set utilization [expr {100 * $used / ($core_width * $core_height)}]
set planned [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : 53}]
check {abs($utilization - $planned) <= 1} [format "floorplan utilization %.1f%% (%s +- 1)" $utilization $planned]
check {abs($core_width / $core_height - 4) <= 0.4} [format "core %.1f x %.1f um, aspect %.2f" \
    $core_width $core_height [expr {$core_width / $core_height}]]

# Die ratio, where the revision's outline is given as a die width over height range
if {[info exists ::env(DIE_RATIO_RANGE)]} {
    set die [$floorplan getDieArea]
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    lassign $::env(DIE_RATIO_RANGE) ratio_low ratio_high
    check {$die_ratio >= $ratio_low && $die_ratio <= $ratio_high} [format "die %.3f x %.3f um, %.1f um2, ratio %.3f (%s to %s)" \
        [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] $die_ratio $ratio_low $ratio_high]
}

# Frozen outline
set frozen [expr {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]}]
check {$frozen && abs($core_width - $::env(CORE_WIDTH)) < 0.001 && abs($core_height - $::env(CORE_HEIGHT)) < 0.001} \
    [format "core %.3f x %.3f um is the frozen outline (%s)" $core_width $core_height \
    [expr {$frozen ? "$::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um" : "none frozen in the settings"}]]

# SRAM row
# Banks by the last index of the instance path, chroma banks counted from 8.
set core [$placed getCoreArea]
set banks {}
set queue_srams {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[llength $::env(QUEUE_SRAMS)] && [string match [lindex $::env(QUEUE_SRAMS) 0] [$inst getName]]} {
        lappend queue_srams $inst
        continue
    }
    regexp {.*?(\d+)\D*$} [$inst getName] -> number
    dict set banks [expr {[regexp -nocase {chroma} [$inst getName]] && $number < 4 ? $number + 8 : $number}] $inst
}
check {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7 8 9 10 11}} "twelve banks found"
set order {0 1 2 3 8 9 10 11 4 5 6 7}
set row_top_wanted [expr {[um [$core yMax]] - $::env(SRAM_ROW_NORTH_BAND)}]
set row_ok 1
set orient_ok 1
set previous ""
set gaps {}
foreach bank $order {
    if {![dict exists $banks $bank]} { set row_ok 0; continue }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    if {abs([um [$box yMax]] - $row_top_wanted) > 0.1} { set row_ok 0 }
    set wanted [expr {[lsearch $order $bank] % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} { set orient_ok 0 }
    if {$previous ne ""} { lappend gaps [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}] }
    set previous $inst
}
check $row_ok [format "SRAMs in one row, top edge %.3f um below the core's north edge" $::env(SRAM_ROW_NORTH_BAND)]
check $orient_ok "SRAMs unrotated, each pair's west one mirrored so both pins face the channel"
set channels_ok 1
set index 0
foreach gap $gaps {
    switch $index {
        0 - 2 - 4 - 6 - 8 - 10 { if {abs($gap - 15) > 0.1} { set channels_ok 0 } }
        5 { set control_gap $gap }
        default { if {abs($gap) > 0.01} { set channels_ok 0 } }
    }
    incr index
}
check $channels_ok "15 um channels inside pairs, pairs back to back, west to east L0 L1 L2 L3 C0 C1 C2 C3 L4 L5 L6 L7"
check {[info exists control_gap] && $control_gap >= 40} \
    [format "control gap %.1f um" [expr {[info exists control_gap] ? $control_gap : 0}]]

# Probe queue pair
# The derivative tsu_l4p adds two SRAMs as a mirrored pair in the control gap, in the row, with a channel of its
# own and at least 15 um of the gap left open.
if {[llength $::env(QUEUE_SRAMS)]} {
    set queue_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $queue_srams]
    set queue_ok [expr {[llength $queue_srams] == 2}]
    if {$queue_ok} {
        lassign [lmap inst $queue_srams { $inst getBBox }] west east
        set gap_left [[[dict get $banks 9] getBBox] xMax]
        set gap_right [[[dict get $banks 10] getBBox] xMin]
        set queue_ok [expr {abs([um [$west yMax]] - $row_top_wanted) <= 0.1 && abs([um [$east yMax]] - $row_top_wanted) <= 0.1
            && [[lindex $queue_srams 0] getOrient] eq "MY" && [[lindex $queue_srams 1] getOrient] eq "R0"
            && abs([um [expr {[$east xMin] - [$west xMax]}]] - 15) <= 0.1
            && [$west xMin] >= $gap_left && [$east xMax] <= $gap_right}]
        set open_gap [um [expr {$gap_right - $gap_left - ([$east xMax] - [$west xMin])}]]
    }
    check $queue_ok "probe queue SRAMs a mirrored pair in the row, inside the control gap, 15 um channel"
    check {$queue_ok && $open_gap >= 15} [format "%.1f um of the control gap left open beside the queue pair" \
        [expr {$queue_ok ? $open_gap : 0}]]
}

# SRAM keep-outs
set srams [lmap inst [concat [dict values $banks] $queue_srams] { $inst getBBox }]
set intruders 0
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        if {[$box xMax] > [$sram xMin] - 0.5 * $dbu && [$box xMin] < [$sram xMax] + 0.5 * $dbu &&
            [$box yMax] > [$sram yMin] - 0.5 * $dbu && [$box yMin] < [$sram yMax] + 0.5 * $dbu} { incr intruders }
    }
}
check {$intruders == 0} "$intruders cells within 0.5 um of an SRAM"

# Pin sides and layers
set die [$placed getDieArea]
set sides {req_* north fill_* north res_* south axi_* west clk_* west rst_* west scan_* west}
set layers {north {M5 M7} south {M5 M7} west {M4 M6}}
set misplaced {}
foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides { if {$side eq "" && [string match $pattern $name]} { set side $edge } }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set at [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
        [$box xMin] == [$die xMin] ? "west" : "east"}]
    if {$side eq "" || $at ne $side || $layer ni [dict get $layers $side]} { lappend misplaced " $name ($at $layer)" }
}
check {[llength $misplaced] == 0} "pins on their sides and layers[join [lrange $misplaced 0 4] {, }]"

# Supply pins on M9 only
set supply_layers {}
foreach net [$placed getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] } }
    }
}
check {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "M9"} \
    "supply pins on [lsort -unique $supply_layers]"

# Clock port behind a clock pin, through gates and buffers
# tsu_l4p_lp's clk_axi reaches some register block flops through more than 12 cells (its delay chain, the tree, a
# gate and the gate's own tree), so the search goes 32 cells deep.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Scan chains
# Follow each chain from scan_in through SI and QN, through the buffers, hold buffers and inverters that repair
# put in, to scan_out. Repair also takes clock inverters (CKINVDC) as buffers on data nets.
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_flops [$out getNet]] }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}
set on_chain {}
set chain_ends {}
set spares_on_chains {}
set chain_faults {}
set hop_total 0.0
set hops 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain == 15 ? "clk_axi" : "clk_core"}]
    set bterm [$placed findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set first ""
    while {$net ne "NULL"} {
        set next [next_flops $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { lappend chain_faults " chain $chain forks"; break }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} { lappend chain_faults " chain $chain loops"; break }
        dict set on_chain [$flop getName] $chain
        if {[string match spare_* [$flop getName]]} { lappend spares_on_chains [list [$flop getName] $chain] }
        if {[string match -nocase {*reset_sync*} [$flop getName]]} { lappend chain_faults " chain $chain holds a synchronizer" }
        set clock [clock_port [$flop findITerm CLK]]
        if {$clock ne $wanted_clock} { lappend chain_faults " chain $chain has a $clock flop [$flop getName]" }
        lassign [$flop getLocation] x y
        if {$last ne ""} {
            lassign [$last getLocation] last_x last_y
            set hop_total [expr {$hop_total + [um [expr {abs($x - $last_x) + abs($y - $last_y)}]]}]
            incr hops
        }
        set last $flop
        if {$first eq ""} { set first $flop }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$last eq "" || $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend chain_faults " chain $chain does not reach scan_out"
    }
    lappend lengths $length
    dict set chain_ends $chain [dict create first $first last $last]
}
set scan_flops 0
set off_chain 0
foreach inst [$placed getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { incr off_chain }
}
check {[llength $chain_faults] == 0} "16 chains from scan_in to scan_out, one clock each, no synchronizer[join [lrange $chain_faults 0 3] {, }]"
check {$off_chain == 0 && $scan_flops > 0} "$scan_flops scan flops, $off_chain off the chains"

# Chain lengths, by revision
# A0 balances the clk_core chains to within one flop and has no spare flop on a chain. B0 splices exactly the
# spare flops that SCAN_SPARES names into their chains, so those chains grow by one each and the rest keep their
# A0 lengths. The tester shifts every chain for the longest one, SCAN_SHIFT_CYCLES clock cycles a pattern.
set core_lengths [lrange $lengths 0 14]
set balanced_lengths $core_lengths
foreach spare $spares_on_chains {
    lassign $spare name chain
    if {$chain < 15} { lset balanced_lengths $chain [expr {[lindex $balanced_lengths $chain] - 1}] }
}
set wanted_spares [expr {[info exists ::env(SCAN_SPARES)] ? $::env(SCAN_SPARES) : ""}]
check {[lsort $spares_on_chains] eq [lsort $wanted_spares]} \
    "spare flops on chains: [expr {[llength $spares_on_chains] ? $spares_on_chains : "none"}] (wanted [expr {[llength $wanted_spares] ? $wanted_spares : "none"}])"
check {[tcl::mathfunc::max {*}$balanced_lengths] - [tcl::mathfunc::min {*}$balanced_lengths] <= 1} \
    "clk_core chain lengths $core_lengths, within one flop without the spares spliced in"
set shift_cycles [tcl::mathfunc::max {*}$lengths]
check {[info exists ::env(SCAN_SHIFT_CYCLES)] && $shift_cycles == $::env(SCAN_SHIFT_CYCLES)} \
    "longest chain $shift_cycles flops, shift of [expr {[info exists ::env(SCAN_SHIFT_CYCLES)] ? $::env(SCAN_SHIFT_CYCLES) : "(unset)"}] cycles a pattern"
# Chain ends beside the ports, where the settings ask for it
if {$::env(SCAN_PORT_REACH) ne ""} {
    set far_ends {}
    for {set chain 0} {$chain < 16} {incr chain} {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] end {first last} {
            set flop [dict get $chain_ends $chain $end]
            if {$flop eq ""} { lappend far_ends " $port (no flop)"; continue }
            set box [[lindex [[$placed findBTerm $port] getBPins] 0] getBBox]
            lassign [$flop getLocation] x y
            set distance [um [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
            if {$distance > $::env(SCAN_PORT_REACH)} { lappend far_ends [format " %s %.1f um" $port $distance] }
        }
    }
    check {[llength $far_ends] == 0} "each chain starts and ends within $::env(SCAN_PORT_REACH) um of its scan ports[join [lrange $far_ends 0 4] {,}]"
}
set mean_hop [expr {$hops ? $hop_total / $hops : 0}]
check {$hops > 0 && $mean_hop <= 20} [format "chains ordered by location, mean hop %.1f um" $mean_hop]

# Spare islands
set cell_area 0.0
set spare_area 0.0
set spare_flops 0
set islands {}
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} continue
    if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
        lassign [$inst getLocation] x y
        dict lappend islands $island [list [um $x] [um $y]]
        if {[string match SDFH* [$master getName]]} {
            incr spare_flops
        } elseif {![string match TIE* [$master getName]]} {
            set spare_area [expr {$spare_area + [area_um2 $master]}]
        }
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}
set centres [lmap {island points} $islands {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points { set sum_x [expr {$sum_x + [lindex $point 0]}]; set sum_y [expr {$sum_y + [lindex $point 1]}] }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}]
set share [expr {100 * $spare_area / $cell_area}]
check {$share >= 2} [format "spare gates %.1f um2, %.2f%% of %.1f um2 of cells" $spare_area $share $cell_area]
check {$spare_flops == 16} "$spare_flops spare scan flops"
set farthest 0.0
set uncovered 0
foreach inst [$placed getInsts] {
    set name [[$inst getMaster] getName]
    if {!([string match *DFF* $name] || [string match SDF* $name]) || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 1e9
    foreach centre $centres {
        set distance [expr {abs([um $x] - [lindex $centre 0]) + abs([um $y] - [lindex $centre 1])}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > 20} { incr uncovered }
    set farthest [expr {max($farthest, $nearest)}]
}
check {$uncovered == 0} [format "%d flops farther than 20 um from an island, farthest %.1f um" $uncovered $farthest]
set issue_x 0.0
set issue_y 0.0
set issue_cells 0
foreach inst [$placed getInsts] {
    if {![regexp {^u_front[./]u_issue[./]} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set issue_x [expr {$issue_x + [um $x]}]
    set issue_y [expr {$issue_y + [um $y]}]
    incr issue_cells
}
set near_issue 0
if {$issue_cells} {
    set issue_x [expr {$issue_x / $issue_cells}]
    set issue_y [expr {$issue_y / $issue_cells}]

    # Move a centre that falls on an SRAM to the SRAM's nearer side, where the island can stand
    foreach inst [$placed getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$issue_x > [um [$box xMin]] && $issue_x < [um [$box xMax]] && $issue_y > [um [$box yMin]] && $issue_y < [um [$box yMax]]} {
            set issue_x [expr {$issue_x - [um [$box xMin]] < [um [$box xMax]] - $issue_x ? [um [$box xMin]] : [um [$box xMax]]}]
        }
    }
    foreach centre $centres {
        if {abs([lindex $centre 0] - $issue_x) + abs([lindex $centre 1] - $issue_y) <= 5} { set near_issue 1 }
    }
}
check $near_issue [format "an island inside the issue cluster, centred at %.1f %.1f um beside any SRAM" $issue_x $issue_y]

# Nets that the metal-only revision taps
set kept 0
foreach net [$placed getNets] {
    foreach pattern [concat $::env(KEEP_NETS) core_reset] {
        if {[string match $pattern [$net getName]]} { incr kept }
    }
}
set wanted [expr {$::env(KEEP_NETS_FOUND) + 1}]
check {$kept == $wanted} "$kept of the $wanted nets that the metal-only revision taps found by name"

# Verdict
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
