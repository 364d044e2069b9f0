# Layout setup

source flow/settings.tcl
source tools/router.tcl
set platform_dir $::env(PLATFORM_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# Layout views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Timing views, slow and fast
# The SRAM has a typical view only, which both corners take.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] {
                read_liberty -corner $corner $file
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# Read the design and its constraints
proc load_design {stage} {
    if {$stage eq "synth"} {
        read_verilog $::env(RESULTS_DIR)/synth/tsu.v
        link_design tsu
    } else {
        read_db $::env(RESULTS_DIR)/$stage/tsu.odb
    }
    read_sdc $::env(LAYOUT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop analysis, so take the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::env(DONT_USE_CELLS)
    if {$stage ne "synth"} { use_routing_layers }

    # Hold the nets that the metal-only revision taps. core_reset is left free, since it needs its buffer tree
    # and keeps its name at the driver.
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        foreach pattern $::env(KEEP_NETS) {
            if {[string match $pattern [$net getName]]} { $net setDoNotTouch 1; incr kept }
        }
    }
    if {$kept != $::env(KEEP_NETS_FOUND)} {
        error "setup: found $kept of the $::env(KEEP_NETS_FOUND) nets that the metal-only revision taps"
    }
}

# Hold scan_en low, as func mode does, while a step times setup
# Where SETUP_SCAN_EN_LOW is set, clock gates far from the west pins take scan_en at their early gate clocks, which
# no repair can meet within a func period. Sign-off times scan_en in shift mode alone, so setup repair and the
# timing-driven placement leave it out; hold repair still sees it free.
proc with_scan_en_low {script} {
    if {$::env(SETUP_SCAN_EN_LOW)} { set_case_analysis 0 [get_ports scan_en] }
    uplevel 1 $script
    if {$::env(SETUP_SCAN_EN_LOW)} { unset_case_analysis [get_ports scan_en] }
}

# Routing layers, once the tracks exist
proc use_routing_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Save a stage in the router's own database and as DEF for the open tools
proc save_design {stage} {
    # Keep a net named core_reset, which the metal-only revision taps. Repair may remove the buffer that
    # carried the name, and the synchronized reset then leaves the synchronizer's kit cell under another name.
    set block [ord::get_db_block]
    if {[$block findNet core_reset] eq "NULL"} {
        set select [$block findInst u_core_reset_sync.u_reset_select]
        [[$select findITerm Y] getNet] rename core_reset
    }

    set dir $::env(RESULTS_DIR)/$stage
    file mkdir $dir
    write_db $dir/tsu.odb
    write_def $dir/tsu.def
    write_sdc $dir/tsu.sdc
    puts "saved $dir/tsu.odb and tsu.def"
}
