# SRAM clock pins against the registers

set table_file $::env(TABLE_FILE)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/tsu_func.sdc"}]
file delete $table_file

source flow/setup.tcl
puts "sram_clock_table: loading the final database of $::env(RESULTS_DIR)"
load_design final
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_routed $platform_dir/rcx_patterns.rules

# Mean arrival of the clk_core registers, late at SS and early at FF
set registers {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x64"} continue
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} { lappend registers $pin; break }
    }
}
if {[llength $registers] == 0} { error "sram_clock_table: no clk_core register" }
set late_sum 0.0
set early_sum 0.0
foreach pin $registers {
    set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
    set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
}
set late_mean [expr {$late_sum / [llength $registers]}]
set early_mean [expr {$early_sum / [llength $registers]}]

# Each SRAM's clock pin, its lead on that mean and the worst hold slack at its inputs at FF
set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != $::env(SRAM_COUNT)} {
    error "sram_clock_table: found [llength $srams] SRAMs, expected $::env(SRAM_COUNT)"
}
set out [open $table_file w]
puts $out [format "# %d clk_core registers: mean arrival %.1f ps late at SS, %.1f ps early at FF" \
    [llength $registers] $late_mean $early_mean]
puts $out "# sram late_ss_ps lead_ss_ps early_ff_ps lead_ff_ps input_hold_ff_ps"
set worst_hold ""
foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
    set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set hold ""
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_name $pin] eq "clk"} continue
        set path [find_timing_paths -to $pin -path_delay min -corner fast]
        if {[llength $path] == 0} continue
        set slack [get_property [lindex $path 0] slack]
        if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
    if {$hold eq ""} { error "sram_clock_table: no hold path into [get_full_name $sram]" }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    set line [format "%s %.1f %.1f %.1f %.1f %.1f" [get_full_name $sram] $late [expr {$late_mean - $late}] \
        $early [expr {$early_mean - $early}] $hold]
    puts $out $line
    puts "sram_clock_table: $line"
}
puts $out [format "# worst input hold at FF %.1f ps" $worst_hold]
close $out
puts "sram_clock_table: written to $table_file"
