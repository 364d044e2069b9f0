# SRAM row

# Find the banks
# The bank number is the last index in the instance path; a chroma bank may be numbered 0 to 3 within its
# own group, which puts it at 8 to 11.
set block [ord::get_db_block]
set banks {}
set queue_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {[llength $::env(QUEUE_SRAMS)] && [string match [lindex $::env(QUEUE_SRAMS) 0] $name]} {
        lappend queue_srams $inst
        continue
    }
    if {![regexp {^u_datapath[./]} $name] || ![regexp {.*?(\d+)\D*$} $name -> number]} {
        error "macros: cannot tell the bank of $name"
    }
    set bank [expr {[regexp -nocase {chroma} $name] && $number < 4 ? $number + 8 : $number}]
    if {[dict exists $banks $bank]} { error "macros: bank $bank twice, [dict get $banks $bank] and $name" }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
    error "macros: found banks [lsort -integer [dict keys $banks]], expected 0 to 11"
}

# Place the pairs
# Each pair mirrors its west SRAM, so both pin edges face the channel between them. Three pairs stand flush with
# the west edge and three with the east edge, and the control gap takes what is left between them.
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
# Keep the row's y on the 48 nm M4 pitch, so the SRAM pins meet the tracks, and just inside the core's top or
# below the north band.
set row_bottom [expr {floor((double([$core yMax]) / $dbu - $sram_height - $::env(SRAM_ROW_NORTH_BAND)) / 0.048) * 0.048}]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set west_pairs {{0 1} {2 3} {8 9}}
set east_pairs {{10 11} {4 5} {6 7}}
set pair_left {}
foreach pair $west_pairs {
    lappend pair_left $pair [expr {$core_left + [llength $pair_left] / 2 * $pair_width}]
}
foreach pair $east_pairs {
    set index [expr {[llength $pair_left] / 2 - 3}]
    lappend pair_left $pair [expr {$core_right - (3 - $index) * $pair_width}]
}
foreach {pair left} $pair_left {
    lassign $pair west east
    place_macro -macro_name [[dict get $banks $west] getName] -location [list $left $row_bottom] -orientation MY
    place_macro -macro_name [[dict get $banks $east] getName] \
        -location [list [expr {$left + $sram_width + $::env(SRAM_CHANNEL)}] $row_bottom] -orientation R0
    puts [format "macros: banks %d and %d at x %.3f" $west $east $left]
}
foreach inst [dict values $banks] { $inst setPlacementStatus FIRM }

# Place the probe queue's pair
# The queue SRAMs stand as a mirrored pair in the control gap, back to back with the named pair on the given side,
# so the rest of the gap stays one channel for the request and fill wires down to the front end.
if {[llength $::env(QUEUE_SRAMS)]} {
    lassign $::env(QUEUE_SRAMS) pattern side
    if {[llength $queue_srams] != 2} { error "macros: found [llength $queue_srams] SRAMs matching $pattern, expected 2" }
    # The low SRAM, which takes the older probe of a word, stands west.
    set queue_srams [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue_srams]
    set gap_left [expr {$core_left + 3 * $pair_width}]
    set gap_right [expr {$core_right - 3 * $pair_width}]
    switch $side {
        west { set left $gap_left }
        east { set left [expr {$gap_right - $pair_width}] }
        middle { set left [expr {round(($gap_left + $gap_right - $pair_width) / 2.0 / 0.054) * 0.054}] }
        default { error "macros: the queue pair's side must be west, east or middle, not '$side'" }
    }
    place_macro -macro_name [[lindex $queue_srams 0] getName] -location [list $left $row_bottom] -orientation MY
    place_macro -macro_name [[lindex $queue_srams 1] getName] \
        -location [list [expr {$left + $sram_width + $::env(SRAM_CHANNEL)}] $row_bottom] -orientation R0
    foreach inst $queue_srams { $inst setPlacementStatus FIRM }
    puts [format "macros: probe queue pair at x %.3f, %.1f um of the gap left for the channel" $left \
        [expr {$gap_right - $gap_left - $pair_width}]]
}
