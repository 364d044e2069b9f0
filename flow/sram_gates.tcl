# SRAM clock gates

# Find each SRAM's gate
# A gate drives the SRAM clock pin alone. It stands beside the pin in the channel that the pin faces, so that
# the gated clock wire stays short and the gate's delay is the same at every SRAM.
set gate_count 0
set placed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { lappend placed_boxes [$inst getBBox] }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_net [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} continue

    # Take the first free site beside the pin, in the rows below it
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set pin_x [expr {$mirrored ? [$box xMax] : [$box xMin]}]
    set pin_y [$box yMax]
    set width [[$gate getMaster] getWidth]
    set clearance [expr {round(1.0 * $dbu)}]
    set wanted_x [expr {$mirrored ? $pin_x + $clearance : $pin_x - $clearance - $width}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] > $pin_y || [$row_box xMin] > $wanted_x || [$row_box xMax] < $wanted_x + $width} continue
        lappend rows [list [$row_box yMin] $row]
    }
    set placed 0
    foreach entry [lrange [lsort -integer -decreasing -index 0 $rows] 0 19] {
        lassign $entry y row
        lassign [$row getOrigin] origin_x origin_y
        set site [$row getSpacing]
        set x [expr {$origin_x + (($wanted_x - $origin_x) / $site) * $site}]
        set height [[$row getSite] getHeight]
        set taken 0
        foreach other_box $placed_boxes {
            if {[$other_box xMax] > $x && [$other_box xMin] < $x + $width &&
                [$other_box yMax] > $y && [$other_box yMin] < $y + $height} { set taken 1; break }
        }
        if {$taken} continue
        $gate setOrient [$row getOrient]
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        lappend placed_boxes [$gate getBBox]
        set placed 1
        break
    }
    if {!$placed} { error "sram_gates: no free site beside the clock pin of [$inst getName]" }
    puts [format "sram_gates: %s at x %.3f y %.3f beside %s" [$gate getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [$inst getName]]
    incr gate_count
}
puts "sram_gates: $gate_count SRAM clock gates placed"
