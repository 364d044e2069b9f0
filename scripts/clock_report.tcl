# Clock insertion and skew report

set stage $::env(CHECK_STAGE)
set result_file $::env(CHECKS_DIR)/clock_skew.txt
set report_file $::env(CHECKS_DIR)/clock_report.rpt
set match_limit 30.0
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/tsu_func.sdc"}]
file delete $result_file

proc write_result {status figure} {
    set out [open $::result_file w]
    puts $out "clock_skew $status $figure"
    close $out
    puts "clock_skew $status $figure"
}

# Mean, minimum and maximum clock arrival over a list of clock pins
proc arrival_summary {pins property} {
    set values {}
    foreach pin $pins { lappend values [get_property $pin $property] }
    if {[llength $values] == 0} { error "no register clock pins to measure" }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set sorted [lsort -real $values]
    return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] [llength $values]]
}

# Sort register clock pins by the clock that reaches them
proc pins_of_clock {pins clock} {
    set selected {}
    foreach pin $pins {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} { lappend selected $pin; break }
        }
    }
    return [lsort -unique $selected]
}

proc register_clock_pin {pin} {
    set inst [get_cells -of_objects $pin]
    return [get_pins -of_objects $inst -filter "is_register_clock == 1"]
}

if {[catch {
    source flow/setup.tcl
    puts "clock_report: loading the $stage database"
    load_design $stage
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    # Extract the routed wires, or estimate them before routing
    if {$stage in {route final b0}} {
        extract_routed $platform_dir/rcx_patterns.rules
        set parasitics extracted
    } else {
        estimate_parasitics -placement
        set parasitics estimated
    }
    puts "clock_report: parasitics $parasitics"

    # Find the registers on port paths
    # The clocks, resets and test controls reach every register, so they are left out.
    set skip {clk_core clk_axi rst_core_n rst_axi_n scan_mode scan_en}
    set inputs {}
    foreach port [all_inputs] { if {[get_name $port] ni $skip} { lappend inputs $port } }
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        lappend port_registers {*}[register_clock_pin $pin]
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        lappend port_registers {*}[register_clock_pin $pin]
    }

    # Find the registers that transfer between the clocks
    set transfer_registers {}
    foreach {from to} {clk_core clk_axi clk_axi clk_core} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
        puts "clock_report: [llength $paths] paths from $from to $to"
        foreach path $paths {
            lappend transfer_registers {*}[register_clock_pin [get_property $path startpoint]]
            lappend transfer_registers {*}[register_clock_pin [get_property $path endpoint]]
        }
    }

    # Find every flop and every SRAM clock pin
    set sram_pins {}
    foreach cell [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] {
        lappend sram_pins {*}[get_pins -of_objects $cell -filter "name == clk"]
    }
    if {[llength $sram_pins] != $::env(SRAM_COUNT)} {
        error "found [llength $sram_pins] SRAM clock pins, expected $::env(SRAM_COUNT)"
    }
    set all_registers {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} { lappend all_registers $pin }
    }

    # Report insertion and skew per clock, late at the slow corner and early at the fast one
    set report [open $report_file w]
    puts $report "Clock insertion at the registers and SRAMs of the $stage database ($parasitics parasitics), in ps"
    puts $report [format "\n%-10s %-10s %-16s %8s %8s %8s %8s %8s" clock group arrival registers mean min max skew]
    set worst_mismatch 0.0
    foreach {property label} {arrival_max_rise late arrival_min_rise early} {
        set means {}
        foreach clock {clk_core clk_axi} {
            set groups [list registers [pins_of_clock $all_registers $clock] \
                port [pins_of_clock $port_registers $clock] transfer [pins_of_clock $transfer_registers $clock]]
            if {$clock eq "clk_core"} { lappend groups srams [pins_of_clock $sram_pins $clock] }
            foreach {group pins} $groups {
                lassign [arrival_summary $pins $property] mean low high count
                set line [format "%-10s %-10s %-16s %8d %8.1f %8.1f %8.1f %8.1f" $clock $group $label $count \
                    $mean $low $high [expr {$high - $low}]]
                puts $report $line
                puts "clock_report: $line"
                if {$group eq "transfer"} { dict set means $clock $mean }
            }
        }
        set mismatch [expr {abs([dict get $means clk_axi] - [dict get $means clk_core])}]
        puts $report [format "clk_axi against clk_core at the transfer registers, %s: %.1f ps" $label $mismatch]
        if {$mismatch > $worst_mismatch} { set worst_mismatch $mismatch }
    }
    # Hold at the SRAM inputs, which the SRAMs' early clock serves, at the fast corner
    set sram_inputs {}
    foreach cell [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] {
        lappend sram_inputs {*}[get_pins -of_objects $cell -filter "direction == input && name != clk"]
    }
    set path [lindex [find_timing_paths -to $sram_inputs -path_delay min -corner fast] 0]
    if {$path eq ""} { error "no hold path into the SRAM inputs" }
    puts $report [format "\nworst hold slack at the SRAM inputs, fast corner: %.1f ps at %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    puts $report [format "\nworst insertion mismatch %.1f ps, limit %.1f ps" $worst_mismatch $match_limit]
    close $report

    set status [expr {$worst_mismatch <= $match_limit ? "PASS" : "FAIL"}]
    write_result $status [format "%.1fps" $worst_mismatch]
} message]} {
    puts "clock_report: $message"
    write_result FAIL error
}
