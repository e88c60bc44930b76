# Scan chain links

# Every scan flop of the block
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    if {![llength $flops]} { error "no scan flops to stitch" }
    return $flops
}

# Port net that a chain end replaces
# scan_out is tied low in the RTL; the tie and any buffer left with no load go too.
proc release_port_net {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} return
        set next NULL
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# One chain from scan_in to scan_out through the flops in order; returns the net at its end.
proc stitch_chain {flops previous} {
    set block [ord::get_db_block]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
        }
        set previous [$output getNet]
    }
    return $previous
}
