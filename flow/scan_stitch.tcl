# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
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

# Sort the scan flops by clock domain
# Chains 0 to 14 take the clk_core flops and chain 15 the clk_axi flops, as the constraints time their ports.
set domain_flops {clk_core {} clk_axi {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
    set box [$inst getBBox]
    dict lappend domain_flops $port [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
puts "scan_stitch: [llength [dict get $domain_flops clk_core]] clk_core flops in $core_chains chains,\
    [llength [dict get $domain_flops clk_axi]] clk_axi flops in one"

# Order one chain's flops as a snake over bands 5 um tall, so each hop is short
proc snake {flops} {
    set bands {}
    foreach flop $flops { dict lappend bands [expr {int([lindex $flop 1] / 5.0)}] $flop }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {!$forward} { set row [lreverse $row] }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

# Take each chain's end flops beside its ports, where the settings ask for it
set heads {}
set tails {}
if {$::env(SCAN_PORT_REACH) ne ""} {
    source flow/scan_ends.tcl
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set domain [expr {$chain < $core_chains ? "clk_core" : "clk_axi"}]
        lassign [scan_port_ends $block $chain [dict get $domain_flops $domain] 1] head tail rest
        dict set domain_flops $domain $rest
        lappend heads [list $head]
        lappend tails [list $tail]
    }
}

# Cut the clk_core flops into stripes of equal count from west to east
set chains {}
set core_flops [lsort -real -index 0 [dict get $domain_flops clk_core]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake [dict get $domain_flops clk_axi]]
if {[llength $heads]} {
    set chains [lmap chain $chains head $heads tail $tails { concat $head $chain $tail }]
}

# Join each chain from its scan_in port through the flops to its scan_out port
# The scan_out ports leave their tie cells, which go once nothing else reads them.
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach flop $flops {
        set inst [lindex $flop 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
    $scan_out connect $net
    puts "scan_stitch: chain $chain holds [llength $flops] flops"
    incr chain
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set out ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
    if {$out eq "" || $out eq "NULL"} continue
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}
