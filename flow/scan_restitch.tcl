# Scan chains stitched again after the clock tree, one clock leaf after another

source $::env(FLOW_SCRIPTS)/scan_chain.tcl

# Placement order puts neighbours behind different gate copies, and every such pair is a hold
# path from one clock leaf into another with no logic between. Here the flops of one leaf stay
# together, so a chain changes leaf only once per group.
set block [ord::get_db_block]
set flops [scan_flops]

# Functional sources
# Every input pin other than a scan input, traced back through buffers to the cell or port
# that drives it. The restitch must leave all of them as they were: R07's first restitch moved
# a repair buffer that also fed logic, and gate-level simulation of the final netlist failed.
proc functional_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    error "buffer chain longer than 64 at [$net getName]"
}
proc functional_sources {} {
    set sources [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq "SI" || [$mterm getSigType] in {POWER GROUND CLOCK}} continue
            dict set sources "[$inst getName]/[$mterm getName]" [functional_source [$iterm getNet]]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        dict set sources "port [$bterm getName]" [functional_source [$bterm getNet]]
    }
    return $sources
}
set functional_before [functional_sources]

# Chain ends as the placement stitch left them
# The head is the net into the first flop's scan input, behind any port buffer; the tail is the
# load pin that takes the last flop's output towards scan_out.
proc scan_head_net {port} {
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan flop behind [$port getName]"
}
proc scan_tail_pin {port} {
    set net [$port getNet]
    set load ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq ""} break
        # A net that also feeds logic keeps its driver, so the chain end moves at the pin after it.
        if {$load ne "" && $loads > 1} { return $load }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {$load eq ""} break
            return $load
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    error "no scan flop ahead of [$port getName]"
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend heads [scan_head_net [$block findBTerm "scan_in\[$chain\]"]]
    lappend tails [scan_tail_pin [$block findBTerm "scan_out\[$chain\]"]]
}

# Old links
# Buffers that served only a scan link lose their last load here and go.
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { return $removed }
        }
        if {[llength [$net getBTerms]] || $driver eq "NULL"} { return $removed }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $removed }
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}
set freed [dict create]
foreach inst $flops {
    set input [$inst findITerm SI]
    dict set freed [[$input getNet] getName] 1
    $input disconnect
}
foreach tail $tails {
    dict set freed [[$tail getNet] getName] 1
    $tail disconnect
}
foreach head $heads { dict unset freed [$head getName] }
set removed 0
foreach name [dict keys $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { incr removed [remove_unloaded $net] }
}
puts "Scan links released, $removed buffers on them removed"

# Flops by clock leaf
set leaves [dict create]
foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}

# Leaf order
# The leaves follow a serpentine over the die by their centres, in bands of twenty rows.
set band_height [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
dict for {leaf members} $leaves {
    set points [lmap inst $members { concat [$inst getLocation] $inst }]
    lassign [centre $points] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
}
set leaf_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

# Flop order
# Inside a leaf each next flop is the nearest one left to the previous flop.
set ordered {}
set last_x 0
set last_y 0
foreach leaf $leaf_order {
    set left [dict get $leaves $leaf]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $inst
        lassign [$inst getLocation] last_x last_y
    }
}

# Chains
set count [llength $ordered]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    [lindex $tails $chain] connect [stitch_chain [lrange $ordered $first $last] [lindex $heads $chain]]
    puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
set crossings 0
for {set i 1} {$i < $count} {incr i} {
    set before [[[lindex $ordered [expr {$i - 1}]] findITerm CLK] getNet]
    if {[[[lindex $ordered $i] findITerm CLK] getNet] ne $before} { incr crossings }
}
puts "Scan chains restitched over [dict size $leaves] clock leaves, $crossings links between leaves"

# Functional connections unchanged
set functional_after [functional_sources]
set moved {}
dict for {pin source} $functional_before {
    if {![dict exists $functional_after $pin] || [dict get $functional_after $pin] ne $source} { lappend moved $pin }
}
if {[llength $moved]} { error "scan restitch changed the functional source of [llength $moved] pins: [lrange $moved 0 4]" }
puts "Functional sources unchanged on [dict size $functional_before] pins"
