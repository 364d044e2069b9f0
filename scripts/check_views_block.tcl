# Port slack of the block on its final layout

source flow/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set output_file $::env(CHECK_OUTPUT)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/tsu_func.sdc"}]
set views_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/tsu_views.sdc"}]
file delete $output_file

if {[catch {
    # Load the one corner
    # The SRAM has a typical view only, which every corner takes.
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

    puts "check_views_block: timing $layout_dir/tsu.odb at $corner"
    read_db $layout_dir/tsu.odb

    # Extract, and hand the parasitics to the timer through a file of this session's own
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [file rootname $output_file].spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file

    # Check that the views' SDC is the functional one without its driving cells
    set driver_lines {}
    set plain_lines {}
    foreach line [split [read [open $func_sdc]] \n] {
        if {[string match {set_driving_cell *} $line]} { lappend driver_lines $line; continue }
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} { lappend plain_lines $line }
    }
    set view_lines {}
    foreach line [split [read [open $views_sdc]] \n] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} { lappend view_lines $line }
    }
    if {$plain_lines ne $view_lines || [llength $driver_lines] == 0} {
        error "$views_sdc is not $func_sdc without its set_driving_cell lines"
    }

    # Apply the functional constraints and note the register that each clock's port budgets count from
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set out [open $output_file.new w]
    foreach clock {clk_core clk_axi} {
        set reference [lindex [at_mean_arrival $clock] 3]
        set early [format %.3f [get_property $reference arrival_min_rise]]
        set late [format %.3f [get_property $reference arrival_max_rise]]
        puts $out "reference $clock [get_full_name $reference] $early $late"
        puts "check_views_block: $clock counts from [get_full_name $reference], early $early and late $late ps"
    }

    # Write the setup and hold slack of every signal port
    report_worst_slack -max
    report_worst_slack -min
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        set name [get_full_name $port]
        if {$name in {clk_core clk_axi} || [get_property $port direction] ni {input output}} continue
        puts $out "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $out
    file rename -force $output_file.new $output_file
    puts "check_views_block: wrote $output_file"
} message]} {
    puts "check_views_block: $message"
    exit 1
}
