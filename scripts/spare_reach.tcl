# Spare reach check

# Run as: openroad -no_init -exit scripts/spare_reach.tcl, with SPARE_DEF and SPARE_RESULT set, and
# SPARE_REACH_LIMIT in um. A spare is free while every input is on its island's tie net and no output is
# connected. For each spare cell type, the reach is the largest Manhattan distance from a flop of the design
# to the nearest free spare of that type.
source flow/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
        fakeram_256x64.lef] {
    read_lef $platform_dir/lef/$lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit $::env(SPARE_REACH_LIMIT)
puts "spare_reach: read $::env(SPARE_DEF), limit $limit um for the gates"

# Sort the spares into free and used
set free {}
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    if {$type eq "TIELOx1"} continue
    set is_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "spare_${island}_low"} { set is_free 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set is_free 0
        }
    }
    lassign [$inst getLocation] x y
    if {$is_free} {
        dict lappend free $type [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
        dict lappend used $type [$inst getName]
    }
}
if {[dict size $free] == 0} { error "spare_reach: no free spare found" }

# Collect the design's flops
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match *DFF* $master] || [string match SDF* $master]) || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $flops] == 0} { error "spare_reach: no flops found" }
puts "spare_reach: [llength $flops] flops"

# Measure each type's reach
set failures 0
set types [lsort -unique [concat [dict keys $free] [dict keys $used]]]
set worst_gate 0.0
foreach type $types {
    set points [expr {[dict exists $free $type] ? [dict get $free $type] : {}}]
    set reach 0.0
    if {[llength $points] == 0} {
        set reach 1e9
    } else {
        foreach flop $flops {
            lassign $flop x y
            set nearest 1e9
            foreach point $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $nearest} { set nearest $distance }
            }
            set reach [expr {max($reach, $nearest)}]
        }
    }
    set count_used [expr {[dict exists $used $type] ? [llength [dict get $used $type]] : 0}]
    set is_gate [expr {![string match SDF* $type]}]
    set status ok
    if {$is_gate && $reach > $limit} { set status FAIL; incr failures }
    if {$is_gate} { set worst_gate [expr {max($worst_gate, $reach)}] }
    puts [format "spare_reach: %-4s %-10s %4d free %3d used, reach %6.1f um%s" $status $type [llength $points] \
        $count_used $reach [expr {$is_gate ? "" : " (flops, reported only)"}]]
}

# Write the result
set out [open $::env(SPARE_RESULT) w]
if {$failures} {
    puts $out [format "spare_reach FAIL %d_types_over_%sum" $failures $limit]
} else {
    puts $out [format "spare_reach PASS %.1fum" $worst_gate]
}
close $out
puts "SPARE_REACH [expr {$failures ? "FAIL" : "PASS"}] worst gate reach [format %.1f $worst_gate] um"
