# Spare islands

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Measure the placed standard cells, taps aside
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Split the standard-cell area into rectangles
# The south band runs under the SRAM row, and each channel or gap between SRAMs runs up from it to the top.
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set row_bottom $core_top
set row_top $core_bottom
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend srams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
}
set regions [list [list $core_left $core_bottom $core_right $row_bottom]]
set start $core_left
foreach span [lsort -real -index 0 $srams] {
    lassign $span left right
    if {$left - $start > 1} { lappend regions [list $start $row_bottom $left $core_top] }
    set start [expr {max($start, $right)}]
}
if {$core_right - $start > 1} { lappend regions [list $start $row_bottom $core_right $core_top] }

# Add the north band above the row, where a revision keeps one
if {$core_top - $row_top > 1} {
    set regions [list {*}$regions [list $core_left $row_top $core_right $core_top]]
}

# Lay the island grid
# Each rectangle gets islands at the centres of squares of at most SPARE_PITCH, so every point in it lies
# within one pitch of an island, measured as a wire runs.
set islands {}
foreach region $regions {
    lassign $region left bottom right top
    set columns [expr {int(ceil(($right - $left) / $::env(SPARE_PITCH)))}]
    set rows [expr {int(ceil(($top - $bottom) / $::env(SPARE_PITCH)))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend islands [list [expr {$left + ($column + 0.5) * ($right - $left) / $columns}] \
                [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]]
        }
    }
}

# Add one island inside the issue cluster
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^u_front[./]u_issue[./]} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + double($x) / $dbu}]
    set sum_y [expr {$sum_y + double($y) / $dbu}]
    incr count
}
if {$count == 0} { error "spares: no issue cells found" }
set islands [linsert $islands 0 [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]

# Size the gate sets to the spare share of the cell area
set gate_set {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1 AO22x1 BUFx2}
set set_area 0.0
foreach gate $gate_set {
    set master [[ord::get_db] findMaster ${gate}_ASAP7_75t_L]
    set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total_sets [expr {max([llength $islands], int(ceil($::env(SPARE_AREA_SHARE) * $cell_area / $set_area)))}]
puts [format "spares: %d islands, %d gate sets for %.1f um2 of cells" [llength $islands] $total_sets $cell_area]

# Create the islands
# Every input is tied low and every output left open. Gates and ties are dont_touch. The flops stay free,
# which the clock tree builder needs, and the first one sits in the issue island.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_step [expr {max(1, [llength $islands] / $::env(SPARE_FLOPS))}]
# An island inside a placement region joins the region's group, or legalizing would push it out.
set region_boxes {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set region_islands 0
set flops 0
set gates 0
set index 0
foreach island $islands {
    lassign $island x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    set sets [expr {$total_sets / [llength $islands] + ($index < $total_sets % [llength $islands])}]
    for {set copy 0} {$copy < $sets} {incr copy} {
        set position 0
        foreach gate $gate_set {
            set name spare_${index}_${gate}_${copy}_$position
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${gate}_ASAP7_75t_L] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            lappend cells $inst
            incr gates
            incr position
        }
    }
    foreach cell $cells { $cell setDoNotTouch 1 }
    if {$flops < $::env(SPARE_FLOPS) && $index % $flop_step == 0} {
        set flop [odb::dbInst_create $block $flop_master spare_${index}_flop]
        foreach pin {D SE SI CLK} { [$flop findITerm $pin] connect $tie_net }
        lappend cells $flop
        incr flops
    }
    $tie_net setDoNotTouch 1
    foreach cell $cells {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
    }
    foreach region_box $region_boxes {
        lassign $region_box group x_min y_min x_max y_max
        lassign $location x_dbu y_dbu
        if {$x_dbu >= $x_min && $x_dbu < $x_max && $y_dbu >= $y_min && $y_dbu < $y_max} {
            foreach cell $cells { $group addInst $cell }
            incr region_islands
            break
        }
    }
    incr index
}
if {$flops != $::env(SPARE_FLOPS)} { error "spares: placed $flops spare flops" }
puts "spares: $gates gates and $flops flops in [llength $islands] islands, $region_islands of them in placement regions"
