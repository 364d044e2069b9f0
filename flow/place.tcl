# Placement

source flow/setup.tcl
load_design floorplan

# Regions at the control gap, the widest space between the SRAMs of GAP_MACROS in the row. Each entry of
# GAP_REGIONS names the band (south: below the gap, row: the gap itself, west:WIDTH: the south band's west end,
# that many um wide), the region type and the instance name patterns that it holds.
set block [ord::get_db_block]
if {[llength $::env(GAP_REGIONS)]} {
    set dbu [$block getDefUnits]
    set edges {}
    set row_bottom ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $::env(GAP_MACROS) [$inst getName]]} continue
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax]]
        if {$row_bottom eq "" || [$box yMin] < $row_bottom} { set row_bottom [$box yMin] }
    }
    set edges [lsort -integer -index 0 $edges]
    set gap {0 0}
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set left [lindex $edges [expr {$index - 1}] 1]
        set right [lindex $edges $index 0]
        if {$right - $left > [lindex $gap 1] - [lindex $gap 0]} { set gap [list $left $right] }
    }
    set core [$block getCoreArea]
    set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    set index 0
    foreach entry $::env(GAP_REGIONS) {
        lassign $entry band type patterns
        set x_range $gap
        if {[regexp {^west:([0-9.]+)$} $band -> width]} {
            set band west
            set x_range [list [$core xMin] [expr {[$core xMin] + round($width * $dbu)}]]
        }
        switch $band {
            south - west { set y_range [list [$core yMin] [expr {$row_bottom - $halo}]] }
            row { set y_range [list $row_bottom [$core yMax]] }
            default { error "place: region band must be south, row or west:WIDTH, not '$band'" }
        }
        set region [odb::dbRegion_create $block gap_region_$index]
        $region setRegionType $type
        odb::dbBox_create $region [lindex $x_range 0] [lindex $y_range 0] [lindex $x_range 1] [lindex $y_range 1]
        set group [odb::dbGroup_create $region gap_region_$index]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
            }
        }
        if {$members == 0} { error "place: no cell matches the region patterns $patterns" }
        # The logic of those registers has no names of its own, so take in each cell whose loads, or whose
        # drivers, all lie in the group already, until no more join.
        set grouped {}
        foreach inst [$group getInsts] { dict set grouped [$inst getName] 1 }
        set joined 1
        while {$joined} {
            set joined 0
            foreach inst [$block getInsts] {
                if {[dict exists $grouped [$inst getName]] || [[$inst getMaster] isBlock]} continue
                if {[$inst isFixed] || [$inst getRegion] ne "NULL"} continue
                set drivers {}
                set loads {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {$other_inst eq $inst} continue
                        if {[$iterm isOutputSignal] && [$other isInputSignal]} { lappend loads [$other_inst getName] }
                        if {[$iterm isInputSignal] && [$other isOutputSignal]} { lappend drivers [$other_inst getName] }
                    }
                    if {[llength [$net getBTerms]]} { lappend loads port; lappend drivers port }
                }
                foreach list [list $loads $drivers] {
                    if {![llength $list]} continue
                    set inside 1
                    foreach name $list { if {![dict exists $grouped $name]} { set inside 0; break } }
                    if {$inside} {
                        $group addInst $inst
                        dict set grouped [$inst getName] 1
                        incr members
                        set joined 1
                        break
                    }
                }
            }
        }
        puts [format "place: %d cells in a %s region, band %s, x %.3f to %.3f um, y %.3f to %.3f um" \
            $members $type $band [expr {double([lindex $x_range 0]) / $dbu}] [expr {double([lindex $x_range 1]) / $dbu}] \
            [expr {double([lindex $y_range 0]) / $dbu}] [expr {double([lindex $y_range 1]) / $dbu}]]
        incr index
    }
}

# Place globally, timed
with_scan_en_low { global_placement -timing_driven -density $::env(PLACE_DENSITY) }

# Buffer the inputs that meet logic
# Sign-off wants a buffer between every switching port and its logic. Inputs that go straight into a register's
# D pin are left alone, as are the clocks and the scan inputs, whose chains are stitched below and again after
# the clock tree.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[string match clk_* $name] || [string match scan_in* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set meets_logic 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "D" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set meets_logic 1 }
    }
    if {!$meets_logic} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer \
        -net_name port_buffer]
    # Keep the buffer through repair, which would otherwise take it out again on a path with slack.
    set_dont_touch $buffer
    incr port_buffers
}
puts "place: $port_buffers input ports buffered"

# Stitch the scan chains by location
set ::scan_pulled {}
source flow/scan_stitch.tcl

# Buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Add the spare islands and tie their supplies
source flow/spares.tcl
global_connect

# Legalize
# Scan end flops that were moved to their ports stay where legalization put them
detailed_placement
foreach inst $::scan_pulled { $inst setPlacementStatus FIRM }
improve_placement
foreach inst $::scan_pulled { $inst setPlacementStatus PLACED }
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
with_scan_en_low {
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
        > $reports_dir/place_setup.rpt
}
report_checks -path_delay min -corner fast -group_path_count 5 > $reports_dir/place_hold.rpt
with_scan_en_low { report_worst_slack -max }
with_scan_en_low { report_tns -max }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
save_design place

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
puts "place: congestion report in $reports_dir/place_congestion.rpt"
