# Placement

source flow/setup.tcl
load_design floorplan

# Place globally, timed
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Buffer the inputs that meet logic
# Sign-off wants a buffer between every switching port and its logic. Inputs that go straight into a register's
# D pin are left alone, as are the clocks and the scan inputs, whose chains are stitched below and again after
# the clock tree.
set block [ord::get_db_block]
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
source flow/scan_stitch.tcl

# Buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Add the spare islands and tie their supplies
source flow/spares.tcl
global_connect

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
    > $reports_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports_dir/place_hold.rpt
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
save_design place

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
puts "place: congestion report in $reports_dir/place_congestion.rpt"
