# Margins for the metal-only revision

set stage $::env(CHECK_STAGE)
set result_file $::env(CHECKS_DIR)/b0_margin.txt
set two_word_limit [expr {[info exists ::env(TWO_WORD_SLACK)] ? $::env(TWO_WORD_SLACK) : 120.0}]
set hit_limit [expr {[info exists ::env(HIT_MARGIN)] ? $::env(HIT_MARGIN) : 150.0}]
file delete $result_file

proc write_result {status figure} {
    set out [open $::result_file w]
    puts $out "b0_margin $status $figure"
    close $out
    puts "b0_margin $status $figure"
}

proc net_driver {name} {
    set net [get_nets $name]
    if {[llength $net] != 1} { error "net $name not found" }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "net $name has [llength $driver] drivers" }
    return $driver
}

# Latest arrival of a pin at the slow corner, either edge
proc latest_arrival {pin} {
    set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    if {$path eq ""} { error "no timed path through [get_full_name $pin]" }
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Earliest required time at a pin at the slow corner, from the worst path through each edge
proc earliest_required {pin} {
    set required {}
    foreach edge {-rise_through -fall_through} {
        set path [lindex [find_timing_paths $edge $pin -path_delay max -corner slow] 0]
        if {$path eq ""} continue
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                lappend required [expr {[get_property $point arrival] + [get_property $path slack]}]
            }
        }
    }
    if {[llength $required] == 0} { error "no timed path through [get_full_name $pin]" }
    return [tcl::mathfunc::min {*}$required]
}

if {[catch {
    source flow/setup.tcl
    # Read the database with the functional constraints alone. The layout constraints tighten the conflict
    # OR to reserve room for B0, and would take that reserve off the margins measured here.
    puts "b0_margin: loading the $stage database"
    read_db $::env(RESULTS_DIR)/$stage/tsu.odb
    set ::clock_tree_built 1
    read_sdc constraints/tsu_func.sdc
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    if {$stage in {route final}} {
        extract_routed $platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }

    # Find the conflict-OR cone, which the two-word terms feed
    set conflict_cone {}
    foreach pin [get_fanin -to [net_driver u_front.u_issue.conflict_any] -flat] {
        dict set conflict_cone [get_full_name $pin] 1
    }

    set failures 0
    set worst_two_word inf
    set worst_hit inf
    for {set bank 0} {$bank < 4} {incr bank} {
        # Slack of the two-word term to the advance
        set two_word u_front.u_issue.chroma_two_word\[$bank\]
        set path [lindex [find_timing_paths -through [net_driver $two_word] -path_delay max -corner slow] 0]
        if {$path eq ""} { error "no timed path through $two_word" }
        set slack [get_property $path slack]
        set worst_two_word [expr {min($worst_two_word, $slack)}]
        set verdict [expr {$slack >= $two_word_limit ? "ok" : "SHORT"}]
        if {$verdict ne "ok"} { incr failures }
        puts [format "b0_margin: bank %d two-word slack %.1f ps (at least %.0f) %s" $bank $slack $two_word_limit $verdict]

        # Input of the conflict-OR where the two-word term enters
        set entries {}
        foreach pin [get_pins -of_objects [get_nets $two_word] -filter "direction == input"] {
            if {[dict exists $conflict_cone [get_full_name $pin]]} { lappend entries $pin }
        }
        if {[llength $entries] == 0} { error "$two_word reaches no conflict-OR input" }
        set required [tcl::mathfunc::min {*}[lmap pin $entries {earliest_required $pin}]]

        # Arrival of each reuse hit against that required time
        foreach side {lo hi} {
            set hit u_front.u_issue.chroma_hit_$side\[$bank\]
            set arrival [latest_arrival [net_driver $hit]]
            set margin [expr {$required - $arrival}]
            set worst_hit [expr {min($worst_hit, $margin)}]
            set verdict [expr {$margin >= $hit_limit ? "ok" : "SHORT"}]
            if {$verdict ne "ok"} { incr failures }
            puts [format "b0_margin: bank %d hit_%s arrives %.1f ps, required %.1f ps at %s, margin %.1f ps (at least %.0f) %s" \
                $bank $side $arrival $required [get_full_name [lindex $entries 0]] $margin $hit_limit $verdict]
        }
    }

    set status [expr {$failures == 0 ? "PASS" : "FAIL"}]
    write_result $status [format "two_word=%.1fps,hit=%.1fps" $worst_two_word $worst_hit]
} message]} {
    puts "b0_margin: $message"
    write_result FAIL error
}
