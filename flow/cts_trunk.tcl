# Clock trunk and balanced tree to taps

set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_levels 3
set trunk_step 90.0

proc clock_gate_output {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} { return "NULL" }
    return [[$inst findITerm GCLK] getNet]
}

proc add_clock_buffer {name x y input_net} {
    global block dbu trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block clknet_${name}_clk_core]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

set cts_args [list -root_buf BUFx12_ASAP7_75t_L -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none {*}$::env(CTS_OPTIONS)]

# Build clk_axi's tree alone
# The builder is run with clk_core taken out of the constraints, so that it builds and balances clk_axi's tree
# with its gates as in the builder's own flow. clk_core comes back with the constraints below.
delete_clock [get_clocks clk_core]
clock_tree_synthesis {*}$cts_args
read_sdc $::env(LAYOUT_SDC)

# Take the sinks off clk_core
# Register clock pins and register clock gates alike go to the tap of their region, so each gate's own net must be
# named to the builder too, or it gets no tree.
set core_net [[$block findBTerm clk_core] getNet]
set core_sinks {}
set core_gate_nets {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend core_sinks $iterm
    set gate_net [clock_gate_output [$iterm getInst]]
    if {$gate_net ne "NULL"} { lappend core_gate_nets [$gate_net getName] }
}
foreach iterm $core_sinks { $iterm disconnect }
puts "cts_trunk: [llength $core_sinks] clk_core sinks, [llength $core_gate_nets] of them clock gates"

# Lay the spine just south of the SRAM row
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set sram_bottom [expr {double([$core_box yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_bottom [expr {min($sram_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set spine_y [expr {$sram_bottom - 6.0}]
set centre_x [expr {($core_left + $core_right) / 2.0}]

# Buffer the trunk from the pin to the centre
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {double([$pin_box xMax]) / $dbu + 1.0}]
set net $core_net
set trunk_count 0
while {$trunk_x < $centre_x - $trunk_step / 2.0} {
    set net [add_clock_buffer trunk_$trunk_count $trunk_x $spine_y $net]
    set trunk_x [expr {$trunk_x + $trunk_step}]
    incr trunk_count
}
puts [format "cts_trunk: %d trunk buffers along y %.2f um to the centre at x %.2f um" $trunk_count $spine_y $centre_x]

# Split the strip in halves down to the taps
# Each level's buffers sit at the middle of their span and drive the two halves, so every tap sees the same
# wire and the same cells from the root.
set spans [list [list $core_left $core_right $net]]
set tap_nets {}
for {set level 0} {$level <= $tap_levels} {incr level} {
    set next {}
    set index 0
    foreach span $spans {
        lassign $span left right input_net
        set middle [expr {($left + $right) / 2.0}]
        if {$level == $tap_levels} {
            lappend tap_nets [add_clock_buffer tap_$index $middle $spine_y $input_net]
        } else {
            set output_net [add_clock_buffer tree_${level}_$index $middle $spine_y $input_net]
            lappend next [list $left $middle $output_net] [list $middle $right $output_net]
        }
        incr index
    }
    set spans $next
}
set tap_width [expr {($core_right - $core_left) / [llength $tap_nets]}]
puts [format "cts_trunk: %d taps at a pitch of %.2f um" [llength $tap_nets] $tap_width]

# Hang each sink on the tap of its region
set tap_loads {}
foreach iterm $core_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set tap [expr {int((double($x) / $dbu - $core_left) / $tap_width)}]
    set tap [expr {max(0, min([llength $tap_nets] - 1, $tap))}]
    $iterm connect [lindex $tap_nets $tap]
    dict incr tap_loads $tap
}
dict for {tap count} $tap_loads { puts "cts_trunk: tap $tap takes $count sinks" }

# Legalize the new buffers
detailed_placement

# Build the gated trees, then the local trees under the taps
# The gates' own trees go first, so that the tap trees see the delay behind each gate and balance it against
# the registers that hang on the tap directly.
clock_tree_synthesis -clk_nets $core_gate_nets {*}$cts_args
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the register clock pins under each tap
proc tree_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pins {*}[tree_register_pins [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend pins {*}[tree_register_pins [[$inst findITerm GCLK] getNet]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
set tap_registers [lmap net $tap_nets { tree_register_pins $net }]

proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts_trunk: [$net getName] has no driver"
}

# Report the taps
proc report_taps {label} {
    global tap_nets tap_registers dbu
    set arrivals {}
    set index 0
    foreach net $tap_nets pins $tap_registers {
        set driver [net_driver $net]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        lappend arrivals $arrival
        puts [format "cts_trunk: %s tap %d at x %.1f um, %.1f ps, %d registers at %.1f ps" $label $index \
            [expr {[lindex [$driver getLocation] 0] / double($dbu)}] $arrival [llength $pins] [late_mean $pins]]
        incr index
    }
    set arrivals [lsort -real $arrivals]
    puts [format "cts_trunk: %s tap arrivals %.1f to %.1f ps" $label [lindex $arrivals 0] [lindex $arrivals end]]
}
report_taps built

# Even out the local trees
# The regions hold from about 750 to 2,400 registers behind gates of every size, so their local trees differ by
# up to 80 ps. Delay buffers go under the faster taps, each sized to come nearest the slowest tap's mean.
set target [tcl::mathfunc::max {*}[lmap pins $tap_registers { late_mean $pins }]]
set delay_count 0
foreach net $tap_nets pins $tap_registers {
    set tap [net_driver $net]
    lassign [$tap getLocation] x y
    set stage 0
    while {1} {
        set deficit [expr {$target - [late_mean $pins]}]
        if {$deficit < 5.0} break

        # Put a buffer between the tap and its tree
        set name [string map {clknet_ "" _clk_core ""} [$net getName]]_delay_$stage
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
        set delayed [odb::dbNet_create $block clknet_${name}_clk_core]
        $delayed setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $delayed }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        # Size it nearest the target
        set best_cell ""
        set best_error $deficit
        foreach cell $::env(CTS_BUFFERS) {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set error [expr {abs($target - [late_mean $pins])}]
            if {$error < $best_error} { set best_cell $cell; set best_error $error }
        }

        # Take it out again where it only makes things worse
        if {$best_cell eq ""} {
            foreach iterm [$delayed getITerms] {
                if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $net }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        estimate_parasitics -placement
        incr stage
        incr delay_count
    }
}
puts "cts_trunk: $delay_count delay buffers under the taps"
report_taps balanced

# Legalize the delay buffers
detailed_placement
