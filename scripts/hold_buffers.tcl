# Hold buffers of a database by cause: port inputs, scan shift links, functional paths
# Usage: openroad -exit scripts/hold_buffers.tcl, with ODB set

read_db $::env(ODB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} { regexp {^hold[0-9]+$} [$inst getName] }

# Driver of a net, through any buffers before it: an iterm, a port, or ""
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    error "buffer chain longer than 64 at [$net getName]"
}

# Load pins behind a hold buffer, through any hold buffers after it
proc loads_of {inst} {
    set loads {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set frontier [lassign $frontier buffer]
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_hold_buffer [$iterm getInst]]} {
                lappend frontier [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Clock source of a flop: the cell that drives its clock pin's net
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getMaster] }
    }
    return ""
}

set counts [dict create]
set areas [dict create]
foreach cause {port-input scan-same-leaf scan-other-gate scan-ungated functional} {
    dict set counts $cause 0
    dict set areas $cause 0.0
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set source [source_of [[$inst findITerm A] getNet]]
    set loads [loads_of $inst]
    set scan 0
    foreach load $loads {
        if {[[$load getMTerm] getName] eq "SI"} { set scan 1 }
    }
    if {$source eq "port"} {
        set cause port-input
    } elseif {$scan && $source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
        set launch [$source getInst]
        set capture ""
        foreach load $loads {
            if {[[$load getMTerm] getName] eq "SI"} { set capture [$load getInst] }
        }
        set launch_net [[$launch findITerm CLK] getNet]
        set capture_net [[$capture findITerm CLK] getNet]
        if {$launch_net eq $capture_net} {
            set cause scan-same-leaf
        } elseif {[string match ICG* [[clock_driver $launch] getName]] && [string match ICG* [[clock_driver $capture] getName]]} {
            set cause scan-other-gate
        } else {
            set cause scan-ungated
        }
    } else {
        set cause functional
    }
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area}]
}

puts [format "Hold buffers: %d in %d cells" $total [llength [$block getInsts]]]
dict for {cause count} $counts {
    puts [format "  %-16s %6d buffers %8.1f um2" $cause $count [dict get $areas $cause]]
}
