# Parasitics view check

set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set result_file $::env(CHECK_RESULT)
file delete $result_file

proc write_result {status figures} {
    set out [open $::result_file w]
    puts $out "spef $status $figures"
    close $out
    puts "spef $status $figures"
    if {$status ne "PASS"} { exit 1 }
}

if {[catch {
    # Load the slow corner for setup and the fast one for hold
    # The SRAM has a typical view only, which both corners take.
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt {LVT SLVT} {
            foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
                read_liberty -corner $corner $file
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    }

    puts "check_views_spef: linking $netlist"
    read_verilog $netlist
    link_design tsu

    puts "check_views_spef: reading $spef"
    if {![file exists $spef]} { error "no file $spef" }
    read_spef $spef

    # Count the drivers with and without parasitics
    # A driver pin that is on no net, or whose net reaches no other pin, has no wire to annotate.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "report_parasitic_annotation gave no count" }
    set partial 0
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    set wireless 0
    set netless 0
    set faults {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
            if {$net eq ""} { set net NULL }
        } else {
            error "cannot find the driver '$name' of the annotation report"
        }
        if {$net eq "NULL"} {
            incr wireless
            incr netless
        } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            incr wireless
        } else {
            lappend faults $name
        }
    }
    set connected [llength [get_pins -quiet -of_objects [get_nets *] -filter "direction == output"]]
    set inputs [llength [get_ports -quiet -filter "direction == input"]]
    set drivers [expr {$connected + $inputs + $netless}]
    set annotated [expr {$drivers - $unannotated}]
    puts "check_views_spef: $drivers drivers, $annotated annotated, $unannotated unannotated ($wireless without wires), $partial partly annotated"
    foreach name [lrange $faults 0 19] { puts "check_views_spef: unannotated driver with loads: $name" }

    # Time setup at the slow corner and hold at the fast one
    read_sdc $sdc
    set setup [format %.2f [worst_slack -max -corner SS]]
    set hold [format %.2f [worst_slack -min -corner FF]]
    puts "check_views_spef: setup slack $setup ps at SS, hold slack $hold ps at FF"

    set figures "annotated=$annotated unannotated=$unannotated wireless=$wireless partial=$partial setup_ss=$setup hold_ff=$hold"
    if {[llength $faults] > 0 || $partial > 0 || $annotated <= 0} {
        write_result FAIL "$figures unannotated_with_loads=[llength $faults]"
    } else {
        write_result PASS $figures
    }
} message]} {
    puts "check_views_spef: $message"
    write_result FAIL error
}
