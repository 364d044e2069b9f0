# Revision B0 edits

# Every net, cell and pin is found by query on the A0 database, so the edits follow a rebuilt A0.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spare_reach 20.0
set ::eco_log {}
set ::eco_spares {}
set ::eco_notes {}
set ::taken {}

proc kept_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco_b0: net $name is lost" }
    return $net
}

proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers $iterm } }
    if {[llength $drivers] != 1} { error "eco_b0: net [$net getName] has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

proc master_of {inst} { [$inst getMaster] getName }
proc is_scan_flop {inst} { string match SDFH* [master_of $inst] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Manhattan distance between cell centres
proc distance {inst other} {
    lassign [centre $inst] x y
    lassign [centre $other] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

# Connect a pin to a net, lifting dont_touch from the cell and both nets for the edit only
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_b0: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch]]
    foreach other [list $old $net] {
        if {$other ne "NULL"} { lappend held $other [$other isDoNotTouch] }
    }
    foreach {object state} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach {object state} $held { $object setDoNotTouch $state }
    lappend ::eco_log [format "eco_b0: pin %-48s %-36s -> %s" "[$inst getName]/$pin" \
        [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco_b0: net $name exists already" }
    return [odb::dbNet_create $block $name]
}

# Spare cells by master, found once; the edit changes only their connections
set ::spares_by_master {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} { dict lappend ::spares_by_master [master_of $inst] [list $inst $island] }
}

# Spare cells of one master that are still free: not taken, inputs on their island's tie net, output open
proc free_spares {master} {
    set found {}
    if {![dict exists $::spares_by_master $master]} { return $found }
    foreach entry [dict get $::spares_by_master $master] {
        lassign $entry inst island
        if {[dict exists $::taken [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ne "spare_${island}_low"} { set free 0 }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
        }
        if {$free} { lappend found $inst }
    }
    return $found
}

# Spare reach
# The spare reach check measures from the origin of every flop to the origin of the nearest free spare of each
# master, and asks for at most spare_reach um. A spare may be taken only while every flop within that reach of
# it keeps another free spare of its master within the reach.
proc origin {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
set ::reach_flops {}
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {!([string match *DFF* $master] || [string match SDF* $master]) || [string match spare_* [$inst getName]]} continue
    lappend ::reach_flops [origin $inst]
}
if {[llength $::reach_flops] == 0} { error "eco_b0: no flops found" }

# The flops that a spare leaves beyond the reach of every other free spare of its master, if it is taken
proc flops_left {inst} {
    lassign [origin $inst] x y
    # Any other spare that covers a flop within the reach of this one lies within twice the reach of it
    set others {}
    foreach other [free_spares [master_of $inst]] {
        if {$other eq $inst} continue
        lassign [origin $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= 2 * $::spare_reach} { lappend others [list $other_x $other_y] }
    }
    set left 0
    foreach flop $::reach_flops {
        lassign $flop flop_x flop_y
        if {abs($flop_x - $x) + abs($flop_y - $y) > $::spare_reach} continue
        set covered 0
        foreach point $others {
            if {abs($flop_x - [lindex $point 0]) + abs($flop_y - [lindex $point 1]) <= $::spare_reach} { set covered 1; break }
        }
        if {!$covered} { incr left }
    }
    return $left
}

# Free spares of the masters of a request within the reach of all its cells, nearest first, as
# {reach inst} pairs; with keep 1, only those that leave no flop beyond the spare reach
proc spare_choices {request keep} {
    lassign $request purpose anchors kinds
    set choices {}
    foreach kind $kinds {
        set found {}
        foreach inst [free_spares ${kind}_ASAP7_75t_L] {
            set reach [tcl::mathfunc::max {*}[lmap anchor $anchors { distance $inst $anchor }]]
            if {$reach <= $::spare_reach} { lappend found [list $reach $inst] }
        }
        foreach choice [lsort -real -index 0 $found] {
            if {!$keep || [flops_left [lindex $choice 1]] == 0} { lappend choices $choice }
        }
    }
    return $choices
}

# Take spare gates for a list of requests, each a purpose, the cells that the gate joins and the masters that
# serve it in order of preference
# A gate serves a request while its farthest distance to those cells is within the reach and taking it leaves
# every flop within the reach of another free spare of its master. The request that the fewest gates serve
# goes first and takes its nearest gate of the first master that has one. A request that no gate serves so
# takes its nearest gate within the reach, and the report notes the flops left beyond the spare reach.
# Returns a dictionary of the gates by purpose.
proc take_spares {requests} {
    set taken_by {}
    while {[llength $requests] > 0} {
        set first -1
        for {set index 0} {$index < [llength $requests]} {incr index} {
            set count [llength [spare_choices [lindex $requests $index] 1]]
            if {$first < 0 || $count < $first_count} { set first $index; set first_count $count }
        }
        set request [lindex $requests $first]
        set requests [lreplace $requests $first $first]
        lassign $request purpose anchors kinds
        set names [join [lmap anchor $anchors { $anchor getName }] ", "]
        set choices [spare_choices $request 1]
        set note ""
        if {[llength $choices] == 0} {
            set choices [spare_choices $request 0]
            if {[llength $choices] == 0} {
                error [format "eco_b0: no free %s lies within %.0f um of %s for %s" [join $kinds " or "] \
                    $::spare_reach $names $purpose]
            }
            set note [format ", leaving %d flops beyond %.0f um of a free %s" \
                [flops_left [lindex $choices 0 1]] $::spare_reach [master_of [lindex $choices 0 1]]]
        }
        lassign [lindex $choices 0] reach best
        lappend ::eco_spares [format "eco_b0: %-20s %-26s %5.1f um from %s%s" $purpose [$best getName] $reach $names $note]
        dict set ::taken [$best getName] 1
        dict set taken_by $purpose $best
    }
    return $taken_by
}

proc take_spare {kind purpose anchors} {
    dict get [take_spares [list [list $purpose $anchors [list $kind]]]] $purpose
}

# Tap a net for a far spare gate through spare buffers
# The first buffer sits beside the net's driver, so the tapped net gains only a short stub. While the wire
# left is longer than max_span um, the free spare buffer that splits it most evenly repeats it, taken among the
# buffers that leave every flop within the spare reach of another free buffer where one of those shortens it.
set max_span 100.0
proc buffered_tap {net name purpose far_cell} {
    set source [[net_driver $net] getInst]
    set stage [take_spare BUFx2 $purpose [list $source]]
    set tap [new_net $name]
    rewire $stage A $net
    rewire $stage Y $tap
    set index 0
    while {[distance $stage $far_cell] > $::max_span} {
        set best ""
        foreach keep {1 0} {
            set best_span inf
            foreach inst [free_spares BUFx2_ASAP7_75t_L] {
                set span [expr {max([distance $stage $inst], [distance $inst $far_cell])}]
                if {$span < $best_span && (!$keep || [flops_left $inst] == 0)} { set best $inst; set best_span $span }
            }
            if {$best ne "" && $best_span < [distance $stage $far_cell]} break
            set best ""
        }
        if {$best eq ""} {
            error "eco_b0: no spare buffer shortens the wire from [$stage getName] to [$far_cell getName]"
        }
        set left [flops_left $best]
        incr index
        dict set ::taken [$best getName] 1
        lappend ::eco_spares [format "eco_b0: %-20s %-26s %5.1f um from %s, %5.1f um to %s%s" "$purpose repeater" \
            [$best getName] [distance $stage $best] [$stage getName] [distance $best $far_cell] [$far_cell getName] \
            [expr {$left > 0 ? [format ", leaving %d flops beyond %.0f um of a free BUFx2" $left $::spare_reach] : ""}]]
        set next [new_net ${name}_$index]
        rewire $best A $tap
        rewire $best Y $next
        set stage $best
        set tap $next
    }
    return $tap
}

# Follow a clock net up through buffers, inverters and clock gates to its port
# Returns the port and whether a clock gate lies on the way.
proc clock_source {net} {
    set gated 0
    for {set step 0} {$step < 64} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [list [[lindex $ports 0] getName] $gated] }
        set driver [net_driver $net]
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set gated 1
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return [list "" $gated] }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $gated]
}

proc flop_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} { lappend pins $iterm }
    }
    return $pins
}

# Walk a scan chain back from a flop's SI to its scan input port
# Returns the port and the flops ahead of the flop, nearest first.
proc chain_ahead {flop} {
    set ahead {}
    set net [[$flop findITerm SI] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} { return [list "" $ahead] }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [list [[lindex $ports 0] getName] $ahead] }
        set driver [net_driver $net]
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            lappend ahead $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} [master_of $inst]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $ahead]
        }
    }
    return [list "" $ahead]
}

# Find the kept nets
set two_word {}
set hit_lo {}
set hit_hi {}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend two_word [kept_net u_front.u_issue.chroma_two_word\[$bank\]]
    lappend hit_lo [kept_net u_front.u_issue.chroma_hit_lo\[$bank\]]
    lappend hit_hi [kept_net u_front.u_issue.chroma_hit_hi\[$bank\]]
}
set conflict_any [kept_net u_front.u_issue.conflict_any]
set stall [kept_net u_front.u_issue.stall]
set status_clear [kept_net u_regs_core.status_clear]
set status_read_sel [kept_net u_regs_axi.status_read_sel]
set core_reset [kept_net core_reset]

# Find the conflict OR: the logic cone behind conflict_any, back to registers and the two-word nets
set two_word_names [lmap net $two_word { $net getName }]
set conflict_cells {}
set frontier [list [[net_driver $conflict_any] getInst]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier inst]
    if {[dict exists $conflict_cells [$inst getName]]} continue
    dict set conflict_cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getName] in $two_word_names} continue
        if {[llength [$net getBTerms]] > 0} continue
        set source [[net_driver $net] getInst]
        if {![is_scan_flop $source]} { lappend frontier $source }
    }
}

# Build the reuse-aware conflict term of each chroma bank
# two_word AND NOT (hit_lo OR hit_hi) takes the place of the two-word term at its conflict-OR input.
set conflict_gates {}
set conflict_entries {}
set requests {}
for {set bank 0} {$bank < 4} {incr bank} {
    set entries {}
    foreach iterm [[lindex $two_word $bank] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $conflict_cells [[$iterm getInst] getName]]} { lappend entries $iterm }
    }
    if {[llength $entries] != 1} {
        error "eco_b0: chroma_two_word\[$bank\] enters the conflict OR at [llength $entries] pins"
    }
    set entry [lindex $entries 0]
    set or_cell [$entry getInst]
    lappend conflict_gates $or_cell
    lappend conflict_entries $entry
    set lo_cell [[net_driver [lindex $hit_lo $bank]] getInst]
    set hi_cell [[net_driver [lindex $hit_hi $bank]] getInst]
    set word_cell [[net_driver [lindex $two_word $bank]] getInst]
    lappend requests [list "bank $bank hit NOR" [list $lo_cell $hi_cell $or_cell] {NOR2x1}]
    # The AND is a spare AND2x2, or a spare AO22x1 whose B1 and B2 stay on the island's tie low, so that it
    # gives A1 AND A2
    lappend requests [list "bank $bank conflict AND" [list $word_cell $or_cell] {AND2x2 AO22x1}]
}

# The banks' eight gates are taken together, so that the most constrained goes first
set bank_gates [take_spares $requests]
for {set bank 0} {$bank < 4} {incr bank} {
    set nor [dict get $bank_gates "bank $bank hit NOR"]
    set and [dict get $bank_gates "bank $bank conflict AND"]
    set and_pins [expr {[master_of $and] eq "AND2x2_ASAP7_75t_L" ? {A B} : {A1 A2}}]
    set entry [lindex $conflict_entries $bank]
    set or_cell [$entry getInst]
    set reused [new_net u_front.u_issue.chroma_reused_$bank]
    set term [new_net u_front.u_issue.conflict_term_$bank]
    rewire $nor A [lindex $hit_lo $bank]
    rewire $nor B [lindex $hit_hi $bank]
    rewire $nor Y $reused
    rewire $and [lindex $and_pins 0] [lindex $two_word $bank]
    rewire $and [lindex $and_pins 1] $reused
    rewire $and Y $term
    rewire $or_cell [[$entry getMTerm] getName] $term
    lappend ::eco_report_through [$and getName]/Y
}

# Take the free spare flop nearest the conflict OR, which is the issue island's
set conflict_gate [lindex $conflict_gates 0]
set flag ""
foreach inst [free_spares SDFHx1_ASAP7_75t_L] {
    if {$flag eq "" || [distance $inst $conflict_gate] < [distance $flag $conflict_gate]} { set flag $inst }
}
if {$flag eq ""} { error "eco_b0: no free spare flop" }
lappend ::eco_notes [format "eco_b0: flag flop %s, %.1f um from the conflict OR %s" [$flag getName] \
    [distance $flag $conflict_gate] [$conflict_gate getName]]

# Find the nearest ungated clk_core leaf, measured to its flops
set leaf ""
set leaf_distance inf
foreach net [$block getNets] {
    set pins [flop_clock_pins $net]
    if {[llength $pins] == 0} continue
    lassign [clock_source $net] port gated
    if {$port ne "clk_core" || $gated} continue
    set nearest [tcl::mathfunc::min {*}[lmap pin $pins { distance $flag [$pin getInst] }]]
    if {$nearest < $leaf_distance} { set leaf $net; set leaf_distance $nearest }
}
if {$leaf eq ""} { error "eco_b0: no ungated clk_core leaf found" }
lappend ::eco_notes [format "eco_b0: clock leaf %s, %d flops, nearest %.1f um" [$leaf getName] \
    [llength [flop_clock_pins $leaf]] $leaf_distance]

# Find the nearest chained flop on that leaf, in a clk_core chain
set follower ""
foreach pin [flop_clock_pins $leaf] {
    set inst [$pin getInst]
    if {$inst eq $flag} continue
    if {$follower eq "" || [distance $flag $inst] < [distance $flag $follower]} {
        lassign [chain_ahead $inst] port ahead
        if {![string match scan_in* $port]} continue
        set follower $inst
        set follower_port $port
        set follower_ahead $ahead
    }
}
if {$follower eq ""} { error "eco_b0: no chained flop on [$leaf getName]" }
foreach inst [list $follower {*}$follower_ahead] {
    lassign [clock_source [[$inst findITerm CLK] getNet]] port gated
    if {$port ne "clk_core"} { error "eco_b0: chain of $follower_port holds [$inst getName], clocked by $port" }
}
set chain_in [[$follower findITerm SI] getNet]
set chain_enable [[$follower findITerm SE] getNet]
lappend ::eco_notes [format "eco_b0: spliced into the chain from %s, ahead of %s (position %d), %.1f um away" \
    $follower_port [$follower getName] [expr {[llength $follower_ahead] + 1}] [distance $flag $follower]]

# Build the CONFLICT_SEEN next state
# AOI22(QN, NOT stall, clear, clear) gives (Q OR stall) AND NOT (status_clear OR core_reset).
set seen_n [new_net u_regs_core.conflict_seen_n]
set stall_n [new_net u_regs_core.conflict_stall_n]
set clear [new_net u_regs_core.conflict_clear]
set seen_next [new_net u_regs_core.conflict_seen_next]
set stall_inverter [take_spare INVx1 "flag stall INV" [list $flag]]
set clear_or [take_spare OR2x2 "flag clear OR" [list $flag]]
set next_aoi [take_spare AOI22x1 "flag next AOI" [list $flag]]
rewire $stall_inverter A $stall
rewire $stall_inverter Y $stall_n
rewire $clear_or A [buffered_tap $status_clear u_regs_core.status_clear_far "flag clear tap" $clear_or]
rewire $clear_or B [buffered_tap $core_reset core_reset_far "flag reset tap" $clear_or]
rewire $clear_or Y $clear
rewire $next_aoi A1 $seen_n
rewire $next_aoi A2 $stall_n
rewire $next_aoi B1 $clear
rewire $next_aoi B2 $clear
rewire $next_aoi Y $seen_next
rewire $flag D $seen_next
rewire $flag CLK $leaf
rewire $flag QN $seen_n

# Splice the flag into the chain ahead of its neighbour
# The flag passes its QN on like every chain flop, so the chain inverts once more.
rewire $flag SE $chain_enable
rewire $flag SI $chain_in
rewire $follower SI $seen_n
lappend ::eco_report_through [$flag getName]/D

# Find the read data register of bit 2 behind its port
set net [[$block findBTerm {axi_rdata[2]}] getNet]
set inversions 0
while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} break
    if {[regexp {^(INV|BUF|HB)} [master_of $inst]]} {
        if {[string match INV* [master_of $inst]]} { incr inversions }
        set net [[$inst findITerm A] getNet]
        continue
    }
    error "eco_b0: axi_rdata\[2\] comes from [$inst getName] ([master_of $inst]), not a register"
}
set read_flop $inst
if {[[$driver getMTerm] getName] ne "QN" || $inversions % 2 != 1} {
    error "eco_b0: [$read_flop getName] holds axi_rdata\[2\] inverted, which the OR below does not serve"
}
set read_data [[$read_flop findITerm D] getNet]
set read_data_cell [[net_driver $read_data] getInst]
set select_cell [[net_driver $status_read_sel] getInst]

# Find the AXI side's close, which clears the read data register ahead of the AXI reset, at its kit cell
set axi_reset_cell [$block findInst u_axi_reset_sync.g_trail.u_close_select]
if {$axi_reset_cell eq "NULL"} { error "eco_b0: the AXI reset synchronizer's close select cell is lost" }
set axi_reset [[$axi_reset_cell findITerm Y] getNet]

# OR the flag into the read data register while STATUS is read
# The AXI close masks the flag, as it clears the register, so that axi_rdata stays 0 while axi_rvalid is 0
# when a reset meets a read.
set select_n [new_net u_regs_axi.status_read_sel_n]
set read_off [new_net u_regs_axi.conflict_read_off]
set seen_read [new_net u_regs_axi.conflict_seen_read]
set read_next [new_net u_regs_axi.status_bit2_next]
set select_inverter [take_spare INVx1 "read select INV" [list $select_cell]]
set read_off_or [take_spare OR2x2 "read off OR" [list $axi_reset_cell $read_flop]]
set read_nor [take_spare NOR2x1 "read flag NOR" [list $select_cell $read_flop]]
set read_or [take_spare OR2x2 "read data OR" [list $read_flop $read_data_cell]]
rewire $select_inverter A $status_read_sel
rewire $select_inverter Y $select_n
rewire $read_off_or A $select_n
rewire $read_off_or B $axi_reset
rewire $read_off_or Y $read_off
rewire $read_nor A [buffered_tap $seen_n u_regs_core.conflict_seen_far "flag read tap" $read_nor]
rewire $read_nor B $read_off
rewire $read_nor Y $seen_read
rewire $read_or A $read_data
rewire $read_or B $seen_read
rewire $read_or Y $read_next
rewire $read_flop D $read_next
lappend ::eco_report_through [$read_flop getName]/D

# Note the long connections, from driver to load
foreach pin [list [$clear_or findITerm A] [$clear_or findITerm B] [$stall_inverter findITerm A] [$read_nor findITerm A]] {
    set net [$pin getNet]
    set source [[net_driver $net] getInst]
    lappend ::eco_notes [format "eco_b0: %s spans %.1f um from %s to %s" [$net getName] \
        [distance $source [$pin getInst]] [$source getName] [[$pin getInst] getName]]
}

# Write the report
set report [open $reports_dir/${stage}_edits.rpt w]
foreach line [concat $::eco_notes $::eco_spares $::eco_log] {
    puts $line
    puts $report $line
}
close $report
puts "eco_b0: [llength $::eco_log] pins rewired with [llength $::eco_spares] spare gates and one spare flop"

# Time B0 without the layout's reserve through the conflict OR
# The layout constraints time paths through conflict_any 60 ps short, to keep room for this edit. B0 is
# judged under the functional constraints, so the reports that follow drop that reserve.
unset_path_exceptions -setup -through [get_nets u_front.u_issue.conflict_any]
