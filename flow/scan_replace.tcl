# Scan flop swap

# Replace every DFFHQN by the SDFH of the same drive and threshold, under the same name. Both have only QN, so
# the functional path keeps its polarity. The scan enable goes on at once, and scan data stays open until the
# chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regsub {^DFFHQNx([123])_} [[$inst getMaster] getName] {SDFHx\1_} twin]} continue

    # Keep the reset synchronizers off the chains, since scan mode bypasses them
    if {[string match u_*_reset_sync.* [$inst getName]]} continue
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master eq "NULL"} { error "scan_replace: no scan twin $twin for [$inst getName]" }

    # Move the connections to the twin
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan_replace: $swapped flops swapped for scan flops"
