# Failing setup endpoints by class

# Inputs from the environment: ENDPOINT_DEF, ENDPOINT_SDC and ENDPOINT_TABLE, and ENDPOINT_SPEF where the layout
# is extracted. Without a SPEF the wires are estimated from the placement. One slow corner is loaded, as sign-off
# loads one, so that the port budgets follow the slow clock arrival alone.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set table_file $::env(ENDPOINT_TABLE)
file delete $table_file

# Read the slow corner
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] {
            read_liberty $file
        }
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
puts "endpoint_classes: reading $::env(ENDPOINT_DEF)"
read_def $::env(ENDPOINT_DEF)

# Time the layout
# The wires come first, because the port budgets follow the mean clock arrival that the constraints compute.
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
    puts "endpoint_classes: reading $::env(ENDPOINT_SPEF)"
    read_spef $::env(ENDPOINT_SPEF)
    set wires "extracted, $::env(ENDPOINT_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(ENDPOINT_SPEF)] || $::env(ENDPOINT_SPEF) eq ""} { estimate_parasitics -placement }

# Class of an endpoint, by the first rule that matches
set classes {
    {gate "Register and SRAM clock gate enables"}
    {sram "SRAM inputs"}
    {port "Output ports"}
    {u_datapath.g_lane* "Lanes: matrix terms and chroma products"}
    {u_datapath.u_result_fifo.* "Result FIFO"}
    {u_datapath.u_bilinear.* "Bilinear filter"}
    {u_datapath.u_accumulate.* "Accumulator"}
    {u_front.u_walker.* "Walker"}
    {u_front.u_fill.* "Fill"}
    {u_regs_core.* "Register block, core side"}
    {u_regs_axi.* "Register block, AXI side"}
    {u_front.u_probe_queue.* "Probe queue"}
    {u_front.* "Front end, other units"}
    {* "Other"}
}
proc endpoint_class {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return "Output ports" }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    foreach rule $::classes {
        lassign $rule pattern class
        switch -- $pattern {
            gate { if {[string match ICG* $master]} { return $class } }
            sram { if {$master eq "fakeram_256x64"} { return $class } }
            port { }
            default { if {[string match $pattern $name]} { return $class } }
        }
    }
}

# Count the failing endpoints
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set count {}
set worst {}
set total 0
set total_worst 0.0
foreach path $paths {
    set class [endpoint_class [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    incr total
    if {$slack < $total_worst} { set total_worst $slack }
}

# Worst setup slack of all endpoints, met or not
set worst_all ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst_all eq "" || $slack < $worst_all} { set worst_all $slack }
}

# Gate enables that keep less than 20 ps
set near {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
    set pin [get_property $path endpoint]
    if {[endpoint_class $pin] eq "Register and SRAM clock gate enables"} {
        lappend near [format "%-70s %7.1f" [get_full_name $pin] [get_property $path slack]]
    }
}

# Write the table
set out [open $table_file w]
puts $out "# failing setup endpoints at SS, $::env(ENDPOINT_DEF), wires $wires, constraints $::env(ENDPOINT_SDC)"
puts $out [format "%-45s %9s %9s" class endpoints worst_ps]
foreach rule $classes {
    set class [lindex $rule 1]
    if {[dict exists $count $class]} {
        puts $out [format "%-45s %9d %9.1f" $class [dict get $count $class] [dict get $worst $class]]
    }
}
puts $out [format "%-45s %9d %9.1f" total $total $total_worst]
puts $out [format "# worst setup slack of all endpoints: %.1f ps" $worst_all]
puts $out "# clock gate enables within 20 ps: [llength $near]"
foreach line $near { puts $out "#   $line" }
close $out
puts "endpoint_classes: $total failing endpoints, worst slack [format %.1f $worst_all] ps, table in $table_file"
