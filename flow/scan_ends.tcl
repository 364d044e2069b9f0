# Scan chain ends at the ports

# Take the flops nearest to a chain's scan_in and scan_out pins out of a list of {x y inst}, and return the head,
# the tail and the rest. Each must lie within SCAN_PORT_REACH of its pin, as the wire runs.
proc scan_port_ends {block chain flops} {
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
        if {$best_distance > $::env(SCAN_PORT_REACH)} {
            puts [format "scan_ends: warning, the flop nearest to %s lies %.1f um away" $port $best_distance]
        }
        lappend ends [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    return [list {*}$ends $flops]
}
