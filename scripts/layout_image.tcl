# Layout picture

# Run as: openroad -no_init -exit scripts/layout_image.tcl, with QT_QPA_PLATFORM=offscreen and with LAYOUT_DEF
# and LAYOUT_IMAGE set.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# Hide the supply nets, which would cover the cells
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}

# A picture at the default resolution is too large to write, so give its width.
file delete $::env(LAYOUT_IMAGE)
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 2400}]
save_image -width $width {*}$options $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} { error "layout_image: no picture written" }
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
