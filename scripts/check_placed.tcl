# Placed block check

# Run as: openroad -no_init -exit scripts/check_placed.tcl, with PLACED_DEF set.
set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_placed: ok    $text"
    } else {
        puts "check_placed: FAIL  $text"
        incr ::failures
    }
}
proc first {items} { join [lrange $items 0 4] {, } }

# Read the placed block
source flow/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
        fakeram_256x64.lef] {
    read_lef $platform_dir/lef/$lef
}
if {![info exists ::env(PLACED_DEF)] || ![file exists $::env(PLACED_DEF)]} {
    error "check_placed: PLACED_DEF names no file"
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
puts "check_placed: read $::env(PLACED_DEF)"

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] > 0} "[llength $macros] macros found"

# Placement status and core
set unplaced {}
set outside {}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} { lappend unplaced [$inst getName] }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
check {[llength $unplaced] == 0} "every macro placed [first $unplaced]"
check {[llength $outside] == 0} "every macro inside the core [first $outside]"

# Manufacturing grid
# Check the origin and all four edges, since a mirrored macro stands on its far edge.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid != 0} { lappend off_grid [$inst getName]; break }
    }
}
check {[llength $off_grid] == 0} "every macro on the $grid-unit manufacturing grid [first $off_grid]"

# Overlaps between macros
set overlaps {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        }
    }
}
check {[llength $overlaps] == 0} "no macro overlaps another [first $overlaps]"

# Orientation
# A mirror needs the symmetry of its axis in the LEF, and a quarter turn needs R90.
set illegal {}
foreach inst $macros {
    set master [$inst getMaster]
    set x [$master getSymmetryX]
    set y [$master getSymmetryY]
    set r90 [$master getSymmetryR90]
    set legal [switch [$inst getOrient] {
        R0 { expr 1 }
        MX { expr {$x} }
        MY { expr {$y} }
        R180 { expr {$x && $y} }
        R90 - R270 { expr {$r90} }
        MXR90 - MYR90 { expr {$r90 && ($x || $y)} }
        default { expr 0 }
    }]
    if {!$legal} { lappend illegal "[$inst getName] [$inst getOrient]" }
}
check {[llength $illegal] == 0} "every macro in an orientation its symmetry allows [first $illegal]"

# Supply pins of cells and macros
set supply_nets {POWER VDD GROUND VSS}
set cells 0
set pins 0
set loose {}
foreach inst [$block getInsts] {
    incr cells
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $kind]} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind || [$net getName] ne [dict get $supply_nets $kind]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check {$pins >= 2 * $cells} "$pins supply pins on $cells cells and macros"
check {[llength $loose] == 0} "[llength $loose] supply pins off VDD or VSS [first $loose]"

# Power grid
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} result]
    check {$status == 0 && $result != 0} "power grid of $net connected"
}

# Verdict
if {$failures} {
    puts "check_placed: $failures checks failed"
    exit 1
}
puts "check_placed: all checks passed"
