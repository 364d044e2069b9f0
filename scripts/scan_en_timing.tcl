# scan_en timing in shift mode

set result_key scan_en_timing

proc fail {message} {
    puts "$::result_key: $message"
    if {[info exists ::result_file]} {
        set out [open $::result_file w]
        puts $out "$::result_key FAIL [string map {{ } _} $message]"
        close $out
    }
    puts "SCAN_EN_TIMING FAIL $message"
    exit 1
}

proc read_text {file} {
    if {![file exists $file]} { return "" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Tell whether a tie cell drives the pin's net
proc tied {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

if {[catch {
    # Check that every input is named and readable
    foreach name {SCAN_EN_OUT SCAN_EN_CORNER SCAN_EN_DEF SCAN_EN_SDC SCAN_EN_LEF SCAN_EN_LIBS SCAN_EN_RC_RULES} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
    }
    set corner $::env(SCAN_EN_CORNER)
    set out_dir $::env(SCAN_EN_OUT)
    file mkdir $out_dir
    set result_file $out_dir/scan_en_timing_$corner.txt
    file delete $result_file
    set spef [expr {[info exists ::env(SCAN_EN_SPEF)] ? [string trim $::env(SCAN_EN_SPEF)] : ""}]
    foreach file [concat $::env(SCAN_EN_DEF) $::env(SCAN_EN_SDC) $::env(SCAN_EN_LEF) $::env(SCAN_EN_LIBS) \
            $::env(SCAN_EN_RC_RULES) $spef] {
        if {![file readable $file]} { fail "missing input $file" }
    }

    # Read the layout and the timing views of one corner
    # Sign-off times each corner in a session of its own, and so does this check: with several corners loaded, the
    # port budgets would refer to a register nearest the mean at all of them, not at this one.
    puts "$result_key: reading [llength $::env(SCAN_EN_LEF)] LEF files"
    foreach file $::env(SCAN_EN_LEF) { read_lef $file }
    define_corners $corner
    puts "$result_key: reading [llength $::env(SCAN_EN_LIBS)] Liberty files at $corner"
    foreach file $::env(SCAN_EN_LIBS) { read_liberty -corner $corner $file }
    puts "$result_key: reading $::env(SCAN_EN_DEF)"
    read_def $::env(SCAN_EN_DEF)
    if {[get_ports -quiet scan_en] eq ""} { fail "the layout has no port scan_en" }

    # Extract parasitics from the routed layout, unless a SPEF is given
    # The kit has one set of RC rules, so one SPEF serves every corner.
    if {$spef eq ""} {
        set spef $out_dir/tsu.spef
        puts "$result_key: extracting parasitics into $spef"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(SCAN_EN_RC_RULES)
        write_spef $spef
    }
    puts "$result_key: reading $spef"
    read_spef $spef

    # Read the shift constraints, whose port budgets count from the built tree
    puts "$result_key: reading $::env(SCAN_EN_SDC)"
    set ::clock_tree_built 1
    read_sdc $::env(SCAN_EN_SDC)
    set_propagated_clock [all_clocks]

    # Count the test enable pins of the scan flops and clock gates
    # Unused spare flops have SE tied low, and the check expects every other SE pin on the scan_en tree.
    set flop_pins {}
    set gate_pins {}
    foreach pin [get_pins -quiet */SE] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDF* $cell]} {
            lappend flop_pins [get_full_name $pin]
        } elseif {[string match ICG* $cell]} {
            lappend gate_pins [get_full_name $pin]
        } else {
            fail "SE pin [get_full_name $pin] on $cell, which is neither a scan flop nor a clock gate"
        }
    }
    set spare_pins [lsearch -all -inline -glob $flop_pins spare_*/SE]
    set netlist_count [expr {[llength $flop_pins] + [llength $gate_pins]}]
    puts "$result_key: the netlist has [llength $flop_pins] scan flop and [llength $gate_pins] clock gate SE pins,\
        [llength $spare_pins] of the flops spares"
    if {$netlist_count == 0} { fail "the netlist has no SE pin" }

    # Find the endpoints and worst slack from scan_en, setup and hold
    set line ""
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1]
        set reached {}
        set others {}
        set worst ""
        foreach path_end $ends {
            set pin [get_full_name [[$path_end vertex] pin]]
            set slack [$path_end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {[string match */SE $pin]} { dict set reached $pin 1 } else { lappend others $pin }
        }
        set missing {}
        set idle 0
        foreach pin [concat $flop_pins $gate_pins] {
            if {[dict exists $reached $pin]} continue
            if {$pin in $spare_pins && [tied $pin]} { incr idle } else { lappend missing $pin }
        }
        set expected [expr {$netlist_count - $idle}]
        set worst_text [expr {$worst eq "" ? "none" : [ps $worst]}]
        puts "$result_key: $check at $corner: scan_en reaches [dict size $reached] of $expected SE pins\
            ([llength $others] other endpoints), worst slack $worst_text ps"
        foreach pin [lrange $missing 0 9] { puts "$result_key: $check at $corner: not reached: $pin" }
        foreach pin [lrange $others 0 9] { puts "$result_key: $check at $corner: other endpoint: $pin" }
        if {[dict size $reached] == 0} { fail "scan_en reaches no SE pin ($check at $corner)" }

        # Write the worst path to a report of its own and read it back
        set report $out_dir/${check}_$corner.rpt
        file delete $report
        report_checks -from [get_ports scan_en] -path_delay $delay -sort_by_slack -format full_clock_expanded \
            -fields {capacitance slew fanout} -digits 1 > $report
        set text [read_text $report]
        foreach section {{Startpoint: scan_en} {Endpoint:} {data arrival time} {data required time} {slack (}} {
            if {[string first $section $text] < 0} { fail "the $check report at $corner has no '$section'" }
        }
        regexp {Endpoint: (\S+)} $text -> endpoint
        regexp {(-?[0-9.]+)\s+slack \((\w+)\)} $text -> slack status
        puts "$result_key: worst $check path at $corner ends at $endpoint, slack $slack ps ($status), see $report"
        if {abs($slack - $worst_text) > 0.15} { fail "the $check report at $corner gives $slack ps, not $worst_text ps" }

        if {[llength $missing] > 0} { fail "scan_en misses [llength $missing] of $expected SE pins ($check at $corner)" }
        if {$worst < 0} { fail "negative $check slack from scan_en at $corner ($worst_text ps)" }
        append line " ${check}_reached=[dict size $reached] ${check}_$corner=$worst_text"
    }

    # Write the result line
    set line "corner=$corner se_pins=$netlist_count spares_tied=$idle$line"
    set out [open $result_file w]
    puts $out "$result_key PASS $line"
    close $out
    puts "SCAN_EN_TIMING PASS $line"
} message]} {
    fail "error: $message"
}
