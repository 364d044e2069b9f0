# Pin placement

# Collect the ports of each side by name prefix
set block [ord::get_db_block]
set sides {north {req_* fill_*} south {res_*} west {axi_* clk_* rst_* scan_*}}
set side_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
    }
    if {$side eq ""} { error "pins: port $name has no side" }
    dict lappend side_ports $side $name
}
dict for {side names} $side_ports { puts "pins: [llength $names] ports on the $side edge" }

# Request and fill pins stand over the chroma pairs and the control gap, so their wires cross the SRAMs on
# M5 and M7 straight to the logic under the gap.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die xMax]) / $dbu}]
set middle [expr {$die_width / 2}]
set north_half [expr {($die_width - 2 * $::env(CORE_MARGIN)) / 2 - 2 * $pair_width}]
set_io_pin_constraint -pin_names [dict get $side_ports north] \
    -region top:[expr {$middle - $north_half}]-[expr {$middle + $north_half}]

# Results leave under the middle of the south band
set_io_pin_constraint -pin_names [dict get $side_ports south] -region bottom:[expr {$middle - 30}]-[expr {$middle + 30}]

# AXI, clocks, resets and test pins stay below the west SRAM, which blocks M4 to its edge.
set west_top [expr {$row_bottom - $::env(MACRO_ROWS_HALO_Y)}]
set_io_pin_constraint -pin_names [dict get $side_ports west] -region left:$::env(CORE_MARGIN)-$west_top

# Take the pins of another revision where a pin table is given, so that both abstracts have the same pins
if {$::env(PIN_TABLE) ne ""} {
    set table [open $::env(PIN_TABLE)]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line name direction layer x_min y_min x_max y_max
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: the table's port $name is not in the design" }
        if {[llength [$bterm getBPins]]} { error "pins: port $name placed twice" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $table
    foreach names [dict values $side_ports] {
        foreach name $names {
            if {![llength [[$block findBTerm $name] getBPins]]} { error "pins: port $name is not in the table" }
        }
    }
    puts "pins: $placed pins taken from $::env(PIN_TABLE)"
} else {
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2
}
