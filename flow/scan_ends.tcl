# Scan chain ends at the ports

# Take the flops nearest to a chain's scan_in and scan_out pins out of a list of {x y inst}, and return the head,
# the tail and the rest. Each must lie within SCAN_PORT_REACH of its pin, as the wire runs. Where the nearest one
# lies beyond that and the caller runs before detailed placement (pull 1), the flop is moved along the straight
# line to its pin until it lies SCAN_PORT_PULL um inside the reach, and detailed placement finds it a legal site
# there (flow/place.tcl holds it through the improvement pass, which would pull it back to its logic); otherwise a
# warning names the distance.
proc scan_port_ends {block chain flops {pull 0}} {
    set dbu [$block getDefUnits]
    set ends {}
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best -1
        set best_distance 1e9
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $pin_x) + abs([lindex $flop 1] - $pin_y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        if {$best < 0} { error "scan_ends: no flop left for $port" }
        if {$best_distance > $::env(SCAN_PORT_REACH) && $pull} {
            lassign [lindex $flops $best] flop_x flop_y inst
            set share [expr {($::env(SCAN_PORT_REACH) - $::env(SCAN_PORT_PULL)) / $best_distance}]
            set new_x [expr {$pin_x + ($flop_x - $pin_x) * $share}]
            set new_y [expr {$pin_y + ($flop_y - $pin_y) * $share}]
            set inst_box [$inst getBBox]
            $inst setLocation [expr {round($new_x * $dbu - ([$inst_box xMax] - [$inst_box xMin]) / 2.0)}] \
                [expr {round($new_y * $dbu - ([$inst_box yMax] - [$inst_box yMin]) / 2.0)}]
            lset flops $best [list $new_x $new_y $inst]
            lappend ::scan_pulled $inst
            puts [format "scan_ends: %s lay %.1f um from %s, moved to %.1f um" [$inst getName] $best_distance $port \
                [expr {abs($new_x - $pin_x) + abs($new_y - $pin_y)}]]
        } elseif {$best_distance > $::env(SCAN_PORT_REACH)} {
            puts [format "scan_ends: warning, the flop nearest to %s lies %.1f um away" $port $best_distance]
        }
        lappend ends [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    return [list {*}$ends $flops]
}
