# Kemnay-TSU synthesis

# Arguments: mode (netlist or units), output folder, SDC, RTL files
lassign $argv mode out_dir sdc_file
set rtl_files [lrange $argv 3 end]
if {$mode ni {netlist units}} { error "synth: mode must be netlist or units, not '$mode'" }
file mkdir $out_dir
puts "synth: $mode from [llength $rtl_files] RTL files into $out_dir"

# Libraries, slow corner
# LVT comes first and SLVT is allowed where timing needs it. The SRAM's Liberty goes last because the first file
# sets the time unit (ps), and the SRAM's is in ns.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_liberty $lib_dir/fakeram_256x64.lib
lappend libraries $sram_liberty

# Bar DFFHQx4, which has no scan twin, the scan flops, which are swapped in after the floorplan, and the
# fractional drives that the platform bars against congestion.
read_liberty -dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*} {*}$libraries

# Layout views for the wire estimate
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform_dir/lef/fakeram_256x64.lef

# Registers
# Keep every register of the RTL, constant and equal ones too, so that the netlist pairs with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_axi_n}

# The RTL instantiates its clock gates, so infer none.
set_clock_gating -off

# The netlist is built flat, which keeps every (* keep *) net under its own name. A second build keeps the
# units apart for the count report and optimises across them, but names a kept net that leaves its module after
# the parent's net, so its netlist is not used.
if {$mode eq "units"} { set_keep_hierarchy -all -across }

# SYNTH_KEEP names modules that are built apart, each once, by the times at its ports, with the names and ports
# of the text and nothing optimised across them. A0 and B0 build the lanes, the bilinear filter and the
# accumulator so, which hold the multipliers: B0's edit leaves their text as it is, so B0's synthesis builds them
# as A0's did, and the sign-off equivalence check of the B0 layout finds the same multipliers on both sides.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    puts "synth: modules built apart: $::env(SYNTH_KEEP)"
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}

# Design
# Defines of a derivative, such as TSU_LANES=4, from the environment
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
if {[llength $defines]} { puts "synth: defines $::env(SYNTH_DEFINES)" }
read_rtl -top tsu {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
if {$mode eq "netlist"} {
    # Keep the inner stages, which guide the equivalence check
    synthesize -stages $out_dir/stages
} else {
    synthesize
}
report_results

# Count cells by unit instance, from the units build
proc write_unit_counts {file} {
    set unit_cells {}
    set unit_flops {}
    set unit_area {}
    foreach cell [get_cells -hierarchical *] {
        set path [split [get_full_name $cell] /]
        switch [llength $path] {
            1 { set unit (top) }
            2 { set unit [lindex $path 0] }
            default { set unit [join [lrange $path 0 1] /] }
        }
        set area [get_property [lindex [get_lib_cells -of_objects $cell] 0] area]
        dict incr unit_cells $unit
        dict incr unit_flops $unit [string match {*DFF*} [get_property $cell ref_name]]
        dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    }
    set report [open $file w]
    puts $report [format "%-40s %8s %8s %12s" unit cells flops area_um2]
    foreach unit [lsort [dict keys $unit_cells]] {
        puts $report [format "%-40s %8d %8d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_flops $unit] \
            [dict get $unit_area $unit]]
    }
    set total_cells 0
    set total_flops 0
    set total_area 0.0
    foreach unit [dict keys $unit_cells] {
        incr total_cells [dict get $unit_cells $unit]
        incr total_flops [dict get $unit_flops $unit]
        set total_area [expr {$total_area + [dict get $unit_area $unit]}]
    }
    puts $report [format "%-40s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
    close $report
}

# Netlist and counts
if {$mode eq "netlist"} {
    write_netlist -flat -paths $out_dir/tsu.v
    write_cell_counts -netlist $out_dir/tsu.v -top tsu -macro_lib $sram_liberty $out_dir/cell_counts.txt
    puts "synth: wrote $out_dir/tsu.v and its cell counts"
} else {
    stat > $out_dir/module_counts.txt
    write_unit_counts $out_dir/unit_counts.txt
    puts "synth: wrote the module and unit counts"
}
