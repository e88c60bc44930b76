# Floorplan and scan targets of kalonji_btb, held against a placed database
# Usage: openroad -exit scripts/check_floorplan.tcl, with ODB, PLATFORM_DIR and FLOW_SCRIPTS set

source $::env(FLOW_SCRIPTS)/settings.tcl
set failures 0
proc item {name pass detail} {
    global failures
    if {!$pass} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} { ord::dbu_to_microns $value }
proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc centre_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# Pins overlapping a box: signal pins on any layer, supply pins on the listed layers
proc pins_inside {block supply_layers x1 y1 x2 y2} {
    set found {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$supply && [[$box getTechLayer] getName] ni $supply_layers} continue
                if {[overlaps $box $x1 $y1 $x2 $y2]} { lappend found "pin [$bterm getName]"; break }
            }
        }
    }
    return [lsort -unique $found]
}

# Routed segments of a signal net: {layer x1 y1 x2 y2} between consecutive points of a path
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {[llength $last] && [lindex $last 0] in [list $layer ""]} {
                lappend segments [list $layer {*}[lrange $last 1 2] {*}$point]
            }
            set last [list $layer {*}$point]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && [llength $last]} {
            # the path goes on from the via's point on the other layer
            lset last 0 ""
        }
    }
    return $segments
}

if {[catch {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set frozen_width $die_width
    set frozen_height $die_height
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]

    # Outline
    set ratio [expr {$die_width / $die_height}]
    item outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio
            && abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
        [format "die %.3f x %.3f um, %.4f:1; frozen outline %.3f x %.3f um at %.2f:1" \
            $die_width $die_height $ratio $frozen_width $frozen_height $aspect_ratio]

    # Utilization
    set cell_area 0
    set macros {}
    set flops {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Fill cells of a finished database are no part of the utilization.
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { lappend macros $inst }
        if {[string match SDFH* [$master getName]]} { lappend flops $inst }
        if {[regexp {^DFF} [$master getName]]} { lappend plain_flops $inst }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$cell_area / $core_area}]
    item utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $place_density}] \
        [format "%.1f%% of the core (cells, taps and SRAMs), sized at %.0f%%, ceiling %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $place_density}]]

    # Keep-out: no cell, row, wire or pin
    set routing_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
    }
    set x1 [expr {[$die xMax] - [ord::microns_to_dbu $keepout_size]}]
    set y1 [expr {[$die yMax] - [ord::microns_to_dbu $keepout_size]}]
    set x2 [$die xMax]
    set y2 [$die yMax]
    set keepout [list $x1 $y1 $x2 $y2]
    set found {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$keepout]} { lappend found "cell [$inst getName]" }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$keepout]} { lappend found "row [$row getName]" }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box {*}$keepout]} { lappend found "[$net getName] on [[$box getTechLayer] getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach segment [wire_segments $wire] {
            lassign $segment name sx1 sy1 sx2 sy2
            if {min($sx1, $sx2) < $x2 && max($sx1, $sx2) > $x1 && min($sy1, $sy2) < $y2 && max($sy1, $sy2) > $y1} {
                lappend found "wire of [$net getName]"
                break
            }
        }
    }
    lappend found {*}[pins_inside $block $routing_layers {*}$keepout]
    set layers_blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend layers_blocked [[$box getTechLayer] getName]
        }
    }
    set unblocked [lmap layer $routing_layers { expr {$layer in $layers_blocked ? [continue] : $layer} }]
    item keep-out [expr {![llength $found] && ![llength $unblocked]}] \
        [format "%.0f x %.0f um at the northeast corner: %d objects inside [lrange $found 0 4], layers not blocked {%s}" \
            $keepout_size $keepout_size [llength $found] $unblocked]

    # Corridor: no M7 shape and no pin
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set half [expr {[ord::microns_to_dbu $corridor_width] / 2}]
    set corridor [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]]
    set layer [$tech findLayer $corridor_layer]
    set found {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![overlaps $box {*}$corridor]} continue
                if {[$box isVia]} {
                    set touches [expr {[$box getTechVia] ne "NULL" &&
                        ([[[$box getTechVia] getTopLayer] getName] eq $corridor_layer ||
                         [[[$box getTechVia] getBottomLayer] getName] eq $corridor_layer)}]
                    if {!$touches && [$box getBlockVia] ne "NULL"} {
                        set via [$box getBlockVia]
                        set touches [expr {[[$via getTopLayer] getName] eq $corridor_layer || [[$via getBottomLayer] getName] eq $corridor_layer}]
                    }
                    if {$touches} { lappend found "via of [$net getName]" }
                } elseif {[[$box getTechLayer] getName] eq $corridor_layer} {
                    lappend found "[$net getName] strap"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach segment [wire_segments $wire] {
            lassign $segment name sx1 sy1 sx2 sy2
            if {$name eq $corridor_layer && max($sx1, $sx2) >= [lindex $corridor 0] && min($sx1, $sx2) <= [lindex $corridor 2]} {
                lappend found "wire of [$net getName]"
                break
            }
        }
    }
    lappend found {*}[pins_inside $block [list $corridor_layer] {*}$corridor]
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $corridor 0] && [$box xMax] >= [lindex $corridor 2] &&
            [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} { set blocked 1 }
    }
    item corridor [expr {$blocked && ![llength $found]}] \
        [format "%s from x %.3f to %.3f um: blockage %s, %d shapes or pins inside %s" $corridor_layer \
            [um [lindex $corridor 0]] [um [lindex $corridor 2]] [expr {$blocked ? "present" : "missing"}] [llength $found] [lrange $found 0 4]]

    # Pin sides
    set sides {left pred_* left redirect_* bottom upd_* top rst_n top scan_* left clk}
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set expected ""
        foreach {side pattern} $sides {
            if {[string match $pattern $name]} { set expected $side }
        }
        set box [$bterm getBBox]
        set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                        [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
        incr counted
        if {$expected eq "" || $side ne $expected} {
            lappend misplaced "$name on $side"
        } elseif {$side in {top bottom} && [$box xMax] > [lindex $corridor 0]} {
            lappend misplaced "$name not west of the corridor"
        }
    }
    set clock [$block findBTerm clk]
    set clock_layer [[[lindex [[lindex [$clock getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set clock_y [um [centre_y [$clock getBBox]]]
    if {$clock_layer ne $clock_pin_layer || abs($clock_y - $die_height / 2) > 0.05 * $die_height} {
        lappend misplaced "clk on $clock_layer at y $clock_y"
    }
    item pins [expr {$counted > 0 && ![llength $misplaced]}] \
        "$counted signal pins: fetch and redirect west, update south and reset and scan north west of the corridor, clk west middle on $clock_pin_layer; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

    # SRAM rows
    set problems {}
    if {[llength $macros] != 8} { lappend problems "[llength $macros] SRAMs" }
    foreach {bank orients} {even {MY R0 MY R0} odd {R180 MX R180 MX}} {
        set row {}
        foreach inst $macros {
            if {[string match u_l2_${bank}_way* [$inst getName]]} { lappend row [list [[$inst getBBox] xMin] $inst] }
        }
        set row [lmap item [lsort -integer -index 0 $row] { lindex $item 1 }]
        if {[llength $row] != 4} { lappend problems "$bank bank has [llength $row] SRAMs"; continue }
        set previous NULL
        foreach inst $row orient $orients index {0 1 2 3} {
            set box [$inst getBBox]
            set name [$inst getName]
            if {[$inst getOrient] ne $orient} { lappend problems "$name is [$inst getOrient], not $orient" }
            if {$bank eq "even" && [$box yMax] < [$core yMax] - [ord::microns_to_dbu 0.1]} { lappend problems "$name off the north edge" }
            if {$bank eq "odd" && [$box yMin] != [$core yMin]} { lappend problems "$name off the south edge" }
            # read data toward the middle band, pins facing the pair's channel
            set read [[$inst findITerm "rd_out\[0\]"] getBBox]
            set toward_middle [expr {$bank eq "even" ? [centre_y $read] < [centre_y $box] : [centre_y $read] > [centre_y $box]}]
            if {!$toward_middle} { lappend problems "$name read data away from the middle" }
            set pins_east [expr {[centre_x $read] > [centre_x $box]}]
            if {$pins_east != ($index % 2 == 0)} { lappend problems "$name pins face away from its pair" }
            if {$index % 2 == 1} {
                set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
                if {$channel != [ord::microns_to_dbu $pin_channel_width]} { lappend problems "$name channel [um $channel] um" }
            }
            set previous $inst
        }
        set east [[[lindex $row end] getBBox] xMax]
        if {$bank eq "even" && $east != $x1 - [ord::microns_to_dbu $even_bank_keepout_gap]} {
            lappend problems "even bank ends [um [expr {$x1 - $east}]] um west of the keep-out"
        }
        if {$bank eq "odd" && $east != [$core xMax]} { lappend problems "odd bank ends [um [expr {[$core xMax] - $east}]] um from the core's east edge" }
    }
    set m4 [$block findTrackGrid [$tech findLayer M4]]
    lassign [$m4 getGridPatternY 0] origin count step
    foreach inst $macros {
        set read [[$inst findITerm "rd_out\[0\]"] getBBox]
        if {([centre_y $read] - $origin) % $step} { lappend problems "[$inst getName] pins off the M4 tracks" }
    }
    item sram-rows [expr {![llength $problems]}] \
        "even bank MY R0 MY R0 on the north edge, odd bank R180 MX R180 MX in the southeast corner, read data facing the middle; [llength $problems] problems [lrange $problems 0 4]"

    # Pin channels: no rows
    set found 0
    foreach {bank} {even odd} {
        foreach inst $macros {
            if {![string match u_l2_${bank}_way* [$inst getName]] || [$inst getOrient] ni {MY R180}} continue
            set box [$inst getBBox]
            set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + [ord::microns_to_dbu $pin_channel_width]}] [$box yMax]]
            foreach row [$block getRows] {
                if {[overlaps [$row getBBox] {*}$channel]} { incr found }
            }
        }
    }
    item pin-channels [expr {!$found}] "$found rows inside the SRAM pin channels"

    # Routing layers
    set top_index [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set high {}
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired
        foreach segment [wire_segments $wire] {
            if {[[$tech findLayer [lindex $segment 0]] getRoutingLevel] > $top_index} { lappend high [$net getName]; break }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_index} { lappend high "pin [$bterm getName]" }
            }
        }
    }
    item routing-layers [expr {$max_routing_layer eq "M7" && ![llength $high]}] \
        "signals up to $max_routing_layer ($wired routed nets); [llength $high] above it [lrange $high 0 4]"

    # Scan
    set chains {}
    set problems {}
    set visited 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || $out eq "NULL"} { lappend problems "no scan port $chain"; continue }
        set net [$port getNet]
        set length 0
        while 1 {
            # follow single-input cells (port and repair buffers) to the next scan input
            set next NULL
            set frontier [list $net]
            while {[llength $frontier] && $next eq "NULL"} {
                set frontier [lassign $frontier current]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
                    set inputs [llength [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]]
                    if {$inputs == 1} {
                        foreach term [$inst getITerms] {
                            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend frontier [$term getNet] }
                        }
                    }
                }
            }
            if {$next eq "NULL"} break
            incr length
            set net [[$next findITerm QN] getNet]
            if {$length > [llength $flops]} { lappend problems "chain $chain loops"; break }
        }
        # walk back from scan_out through single-input cells to the last flop's output
        set reached 0
        set back [$out getNet]
        while {$back ne "NULL" && !$reached} {
            if {$back eq $net} { set reached 1; break }
            set source NULL
            foreach iterm [$back getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inputs [lmap term [[$iterm getInst] getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
                if {[llength $inputs] == 1} { set source [lindex $inputs 0] }
            }
            set back $source
        }
        if {!$reached} { lappend problems "chain $chain does not end on scan_out\[$chain\]" }
        lappend chains $length
        incr visited $length
    }
    set longest [tcl::mathfunc::max {*}$chains]
    set shortest [tcl::mathfunc::min {*}$chains]
    if {$visited != [llength $flops]} { lappend problems "chains hold $visited of [llength $flops] scan flops" }
    if {[llength $plain_flops]} { lappend problems "[llength $plain_flops] flops without scan" }
    if {$longest - $shortest > 1} { lappend problems "chains unbalanced" }
    item scan [expr {![llength $problems]}] \
        "[llength $flops] SDFH flops in [llength $chains] chains of $shortest to $longest; [llength $problems] problems [lrange $problems 0 4]"
} message]} {
    puts "FAIL check-error           $message"
    exit 1
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
