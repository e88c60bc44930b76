# Manufacturability rules of kalonji_btb: padding, the M7 corridor and the clock trunk layers

# Padded cells
# Flops are the cells with a clock-to-output arc in their Liberty; pin-dense cells have five or more signal pins.
proc dfm_padded_masters {} {
    global dfm_min_signal_pins
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} continue
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
            }
            set flop 0
            set cell [sta::find_liberty_cell [$master getName]]
            if {$cell ne "NULL"} {
                foreach arcs [$cell timing_arc_sets] {
                    if {[$arcs role] eq "Reg Clk to Q"} { set flop 1 }
                }
            }
            if {$flop || $signal_pins >= $dfm_min_signal_pins} { lappend names [$master getName] }
        }
    }
    return $names
}

# Padding before legalization
proc dfm_apply_padding {} {
    global dfm_padding_sites
    set names [dfm_padded_masters]
    if {![llength $names]} { error "no padded cells found in the libraries" }
    set_placement_padding -masters $names -left $dfm_padding_sites -right $dfm_padding_sites
    puts "DFM padding: $dfm_padding_sites site each side on [llength $names] masters"
}

# Corridor box in microns, centred on the die's width
proc dfm_corridor_box {} {
    global corridor_width
    set die [ord::get_die_area]
    set centre [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
    return [list [expr {$centre - $corridor_width / 2.0}] [lindex $die 1] [expr {$centre + $corridor_width / 2.0}] [lindex $die 3]]
}

# Corridor: routing blockage and no pins
proc dfm_corridor {} {
    global corridor_layer
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $corridor_layer]
    lassign [dfm_corridor_box] x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    foreach edge {top bottom} {
        exclude_io_pin_region -region $edge:[format %.3f $x1]-[format %.3f $x2]
    }
    puts [format "DFM corridor: %s from x %.3f to %.3f um" $corridor_layer $x1 $x2]
}

# Clock trunk layers
# The global router holds every clock net that clocks no register to the clock layers, and it counts
# a clock gate as no register. The nets from the cluster buffers into the gates are therefore marked
# as signal nets, so that only the trunk (root to cluster buffers) takes M6 and M7, and the gates'
# pins do not crowd the trunk's via stacks.
proc dfm_trunk_layers {} {
    global min_routing_layer max_routing_layer trunk_layers
    set cluster_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set gates 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} { incr gates }
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} { incr buffers }
        }
        if {$gates && !$buffers} {
            $net setSigType SIGNAL
            incr cluster_nets
        }
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
    puts "DFM trunk: clock nets on $trunk_layers, $cluster_nets cluster nets into clock gates on the signal layers"
}

# Trunk nets: from the clk port through clock buffers and inverters, up to the clock gates and sinks
# A net counts when it drives at least one clock buffer, as in the hand-off report.
proc dfm_trunk_nets {} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm clk] getNet]]
    set visited [dict create]
    set trunk {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set drives_buffer 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
            set drives_buffer 1
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} { lappend frontier $next }
        }
        if {$drives_buffer} { lappend trunk $net }
    }
    return $trunk
}
