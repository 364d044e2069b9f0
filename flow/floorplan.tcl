# Floorplan

source flow/setup.tcl
load_design synth
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure cells and SRAMs
# Flops count at the area of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQNx([123])_} [$master getName] {SDFHx\1_} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core
# Taps take about 0.4% of the core at a 25 um tap distance, which the target leaves room for.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0 - 0.004}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set core_height [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height) * $row_height}]
set core_width [expr {max($core_area / $core_height, 6 * $pair_width + $::env(CONTROL_GAP_MIN))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, %d%% asks for a core of %.3f x %.3f um" \
    $cell_area $macro_area $::env(CORE_UTILIZATION) $core_width $core_height]

# Use the frozen outline, or the one that the utilization asks for where none is frozen yet. Where only the
# height is fixed, the width is the core area over that height, rounded up to whole sites.
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    set outline frozen
} elseif {[info exists ::env(CORE_HEIGHT)]} {
    set core_height $::env(CORE_HEIGHT)
    set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
    set outline "derived at fixed height,"
} else {
    set outline derived
}
set margin $::env(CORE_MARGIN)
puts [format "floorplan: %s core %.3f x %.3f um at %.1f%% of cells, taps aside, and SRAMs" $outline \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
use_routing_layers

# Swap in the scan flops
source flow/scan_replace.tcl

# Place the SRAM row
source flow/macros.tcl

# Insert taps and endcaps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Place the SRAM clock gates beside their pins
source flow/sram_gates.tcl

# Place the pins
source flow/pins.tcl

# Build the power grid
source flow/pdn.tcl

# Report the area
report_design_area
save_design floorplan
