# Scan chains stitched by location: a serpentine over the die, cut into balanced chains

source $::env(FLOW_SCRIPTS)/scan_chain.tcl

set block [ord::get_db_block]
set flops [scan_flops]

# Serpentine order
# Bands of ten rows alternate direction, so consecutive flops stay close.
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

# Chains
set count [llength $ordered]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    set previous [stitch_chain [lrange $ordered $first $last] [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    release_port_net $tied
    puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
