# Spare-cell map

set revision $::env(SPARE_REVISION)
set def_file $::env(SPARE_DEF)
set map_file $::env(SPARE_MAP)
set eco_log [expr {[info exists ::env(SPARE_ECO_LOG)] ? $::env(SPARE_ECO_LOG) : ""}]
if {$revision ni {A0 B0 tsu_l4 tsu_l4p tsu_l4p_lp tsu_l4p_lp_hs tsu_l4p_lp_hs_ar}} { error "spare_map: unknown revision $revision" }
if {$revision eq "B0" && $eco_log eq ""} { error "spare_map: B0 needs the ECO log in SPARE_ECO_LOG" }

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "spare_map: FAIL  $text"
}
proc um {value} { expr {double($value) / $::dbu} }
proc area_um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}
proc pin_name {iterm} { [$iterm getMTerm] getName }

# Read the layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform_dir/lef/fakeram_256x64.lef] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "spare_map: read $def_file for $revision"

# Read the purpose of each used spare from the ECO log
# A purpose line reads "eco_b0: PURPOSE SPARE N um from ...", and the flag flop's line puts a comma after
# the flop's name.
set purposes {}
if {$eco_log ne ""} {
    set channel [open $eco_log]
    foreach line [split [read $channel] \n] {
        if {![regexp {^eco_b0: (.*\S)\s+(spare_\d+_[A-Za-z0-9_]+),?\s+[0-9.]+ um from } $line -> purpose name]} continue
        if {[dict exists $purposes $name] && [dict get $purposes $name] ne $purpose} {
            fault "$name has two purposes in $eco_log"
        }
        dict set purposes $name $purpose
    }
    close $channel
    puts "spare_map: [dict size $purposes] spare cells with a purpose in $eco_log"
    if {[dict size $purposes] == 0} { fault "no purpose lines in $eco_log" }
}

# Collect the spare cells by island, the tie cell first and the flop last
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    set rank [expr {[[$inst getMaster] getType] eq "CORE_TIELOW" ? 0 : ([string match *_flop [$inst getName]] ? 2 : 1)}]
    lappend spares [list $island [$inst getName] $inst $rank]
}
set spares [lsort -integer -index 0 [lsort -integer -index 3 [lsort -dictionary -index 1 $spares]]]
if {[llength $spares] == 0} { fault "no spare cells in $def_file" }
puts "spare_map: [llength $spares] spare cells"

# Check the tie cell and tie net of each island
set islands {}
foreach entry $spares { dict incr islands [lindex $entry 0] }
set ties {}
foreach island [dict keys $islands] {
    set tie_net [$block findNet spare_${island}_low]
    set tie [$block findInst spare_${island}_tie]
    if {$tie_net eq "NULL" || $tie eq "NULL"} {
        fault "island $island has no tie cell spare_${island}_tie on net spare_${island}_low"
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
            if {[$iterm getInst] ne $tie} { fault "spare_${island}_low is driven by [[$iterm getInst] getName]" }
        } elseif {![string match spare_${island}_* [[$iterm getInst] getName]]} {
            fault "spare_${island}_low reaches [[$iterm getInst] getName]/[pin_name $iterm] outside the island"
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || [llength [$tie_net getBTerms]] > 0} {
        fault "spare_${island}_low has $drivers drivers and [llength [$tie_net getBTerms]] ports"
    }
    dict set ties $island $loads
}

# Classify every spare cell
# A free spare has every input on its island's tie net and every output open. In A0 each one must be free.
set rows {}
set used {}
set free_cells {}
set cell_areas {}
set cell_kinds {}
set placed {}
set used_cells {}
set left {}
foreach entry $spares {
    lassign $entry island name inst
    set master [$inst getMaster]
    set cell [$master getName]
    lassign [$inst getLocation] x y
    set location [list [format %.3f [um $x]] [format %.3f [um $y]]]
    dict set cell_areas $cell [area_um2 $master]
    dict set cell_kinds $cell [expr {[$master getType] eq "CORE_TIELOW" ? "tie" : \
        ([string match SDF* $cell] ? "flop" : "gate")}]
    dict incr placed $cell

    if {[$master getType] eq "CORE_TIELOW"} {
        set loads [expr {[dict exists $ties $island] ? [dict get $ties $island] : 0}]
        lappend rows [list $name $cell $location $island tie spare_${island}_low "ties $loads inputs"]
        continue
    }

    set rewired {}
    set tied {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[net_name $iterm] eq "spare_${island}_low"} {
                lappend tied [pin_name $iterm]
            } else {
                lappend rewired "[pin_name $iterm] on [expr {[net_name $iterm] eq {} ? {no net} : [net_name $iterm]}]"
            }
        } elseif {[$iterm isOutputSignal] && [net_name $iterm] ne ""} {
            lappend outputs [net_name $iterm]
        }
    }
    set free [expr {[llength $rewired] == 0 && [llength $outputs] == 0}]

    if {$free} {
        if {[dict exists $purposes $name]} { fault "$name has the purpose '[dict get $purposes $name]' but is tied and open" }
        dict incr left $cell
        lappend free_cells $name
        lappend rows [list $name $cell $location $island [expr {$revision ne "B0" ? "tied, open" : "free"}] "" ""]
        continue
    }

    dict incr used_cells $cell
    lappend used $name
    if {$revision ne "B0"} {
        fault "$name is not tied and open: [join [concat $rewired [lmap net $outputs { string cat "drives $net" }]] {, }]"
        lappend rows [list $name $cell $location $island FAIL [join $outputs " "] [join $rewired ", "]]
        continue
    }
    if {[llength $outputs] == 0} {
        fault "$name has inputs rewired ([join $rewired {, }]) and its output open"
        lappend rows [list $name $cell $location $island FAIL "" "output open"]
        continue
    }
    if {![dict exists $purposes $name]} {
        fault "$name drives [join $outputs { }] but has no purpose line in $eco_log"
        lappend rows [list $name $cell $location $island FAIL [join $outputs " "] "no purpose"]
        continue
    }
    set function [dict get $purposes $name]
    if {[llength $tied] > 0} { append function " ([join $tied {, }] still tied)" }
    lappend rows [list $name $cell $location $island used [join $outputs " "] $function]
}

# Check that every spare with a purpose is in the layout
foreach name [dict keys $purposes] {
    if {[$block findInst $name] eq "NULL"} { fault "$name has a purpose in $eco_log but is not in $def_file" }
}
puts "spare_map: [llength $used] spare cells used, [llength $free_cells] left"

# Measure the standard-cell area
# Taps (CORE WELLTAP), fill and decaps (CORE SPACER) and the SRAMs (BLOCK) are left out.
set cell_area 0.0
set cell_count 0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    if {$type in {BLOCK CORE_WELLTAP CORE_SPACER}} {
        dict incr left_out $type
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cell_count
}

# Total the spares by cell type and kind
proc count {counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }
proc add {group key value} { dict set ::totals $group $key [expr {[dict get $::totals $group $key] + $value}] }
proc total_row {group label} {
    set sum [dict get $::totals $group]
    set area [format %.3f [dict get $sum area]]
    if {$group eq "tie"} { return [list $label "" [dict get $sum placed] - - $area -] }
    list $label "" [dict get $sum placed] [dict get $sum used] [dict get $sum left] $area \
        [format %.3f [dict get $sum left_area]]
}
set totals {}
foreach group {gate flop tie all} {
    foreach key {placed used left area left_area} { dict set totals $group $key 0 }
}
set type_rows {}
foreach cell [lsort [dict keys $placed]] {
    set kind [dict get $cell_kinds $cell]
    set cells_placed [count $placed $cell]
    set cells_used [count $used_cells $cell]
    set cells_left [count $left $cell]
    set area [expr {$cells_placed * [dict get $cell_areas $cell]}]
    set left_area [expr {$cells_left * [dict get $cell_areas $cell]}]
    foreach group [list $kind all] {
        add $group placed $cells_placed
        add $group used $cells_used
        add $group left $cells_left
        add $group area $area
        add $group left_area $left_area
    }
    if {$kind eq "tie"} {
        lappend type_rows [list $cell $kind $cells_placed - - [format %.3f $area] -]
    } else {
        lappend type_rows [list $cell $kind $cells_placed $cells_used $cells_left [format %.3f $area] [format %.3f $left_area]]
    }
}

# Write the map
set status [expr {[llength $faults] ? "FAIL" : "PASS"}]
set out [open $map_file w]
set sources [expr {$eco_log eq "" ? $def_file : "$def_file and $eco_log"}]
puts $out "# Generated by make spare-map with scripts/spare_map.tcl (OpenROAD) from $sources"
puts $out [format "spare_map %s %s %d spare cells in %d islands, %d used, %d faults" $revision $status \
    [llength $spares] [dict size $islands] [llength $used] [llength $faults]]
foreach text $faults { puts $out "FAIL $text" }

puts $out "\nSpare cells of $revision\n"
puts $out "Location is the lower-left corner of the cell in um."
if {$revision eq "B0"} {
    puts $out "A used cell lists the net that its output drives and its function in the edit."
}
puts $out ""
set row_format "%-22s %-22s %9s %8s %6s  %-10s %-36s %s"
puts $out [string trimright [format $row_format Instance Cell X Y Island State Net Function]]
foreach row $rows {
    lassign $row name cell location island state net function
    puts $out [string trimright [format $row_format $name $cell {*}$location $island $state $net $function]]
}

puts $out "\nTotals by cell type\n"
puts $out "A tie cell is neither used nor left, and its area counts in the total only."
puts $out ""
set total_format "%-22s %-5s %7s %6s %6s %10s %10s"
puts $out [format $total_format Cell Kind Placed Used Left "Area um2" "Left um2"]
foreach row $type_rows { puts $out [format $total_format {*}$row] }
foreach group {gate flop tie all} label {"All gates" "All flops" "All ties" "All spare cells"} {
    puts $out [format $total_format {*}[total_row $group $label]]
}

puts $out "\nSpare share of the standard-cell area\n"
puts $out [format "The standard-cell area is %.3f um2 over %d cells. It counts every cell but the SRAMs (BLOCK, %d)," \
    $cell_area $cell_count [count $left_out BLOCK]]
puts $out [format "the taps (CORE WELLTAP, %d) and the fill and decap cells (CORE SPACER, %d), and it includes the spares." \
    [count $left_out CORE_WELLTAP] [count $left_out CORE_SPACER]]
puts $out ""
set share_format "%-18s %10s %8s %10s %8s"
puts $out [format $share_format Spares "Area um2" Share "Left um2" Share]
foreach group {gate flop tie all} label {Gates Flops Ties "All spare cells"} {
    set area [dict get $totals $group area]
    set left_area [dict get $totals $group left_area]
    puts $out [format $share_format $label [format %.3f $area] [format %.3f%% [expr {100 * $area / $cell_area}]] \
        [expr {$group eq "tie" ? "-" : [format %.3f $left_area]}] \
        [expr {$group eq "tie" ? "-" : [format %.3f%% [expr {100 * $left_area / $cell_area}]]}]]
}
close $out

puts "spare_map: wrote $map_file"
puts "SPARE_MAP $revision $status [llength $faults] faults"
if {[llength $faults]} { exit 1 }
