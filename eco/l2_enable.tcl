# Release 1.2 ECO: the L2 lookup enable, added to release 1.1's routed database
#
# We read release 1.1's filled database, add the register l2_enable_q and its few gates beside the
# cells that they join, and route again only the nets whose pins changed. The change is the whole
# difference between the frozen RTL and the patched RTL, as sign-off's equivalence with the
# resynthesized patched RTL shows. Every existing cell keeps its place and size.

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
read_db $::env(ECO_START)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports $eco_dir/logs

# Routing layers and capacities as in the release flow
dfm_trunk_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment $trunk_layers 0.0
global_route -start_incremental

# Netlist queries
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}

# Input pins on a net whose cell matches a master pattern
proc net_loads {net pattern} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc only {items what} {
    if {[llength $items] != 1} { error "expected one $what, found [llength $items]" }
    return [lindex $items 0]
}

# Registers in the fan-in of a net, up to a depth of gates
proc fanin_registers {net depth} {
    set inst [net_driver $net]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} { return [list [$inst getName]] }
    if {$depth == 0} { return {} }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend registers {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
    return [lsort -unique $registers]
}

# Release 1.1 logic that the change joins
# The BTB enable register holds its value through an OA211 whose inputs are the packet's inverted
# taken bit, the inverted load, the load or the inverted enable, and rst_n. The load is the NAND2
# of the decoded enable opcode and the head packet's processing.
set enable_flop [find_cell {u_update.enable$_SDFFE_PN1P_}]
set enable_n [pin_net $enable_flop QN]
set enable_next [net_driver [pin_net [net_driver [pin_net $enable_flop D]] A]]
set taken_n [pin_net $enable_next A1]
set reset_n [pin_net $enable_next C]
set enable_load_n [net_driver [pin_net $enable_next A2]]
set is_enable [pin_net $enable_load_n A]
set process [pin_net $enable_load_n B]
set enable_keep [net_driver [pin_net $enable_next B]]
puts "BTB enable: next state [$enable_next getName], load [$enable_load_n getName] and [$enable_keep getName]"

# The head packet's branch type selects the setting. The 108-bit packet holds op, address, taken,
# type, target and meta from the top, so the type is bits 57:56 of entry 0 and 165:164 of entry 1;
# an AO21 on entry 1's inverted output is the head's inverted type bit.
foreach bit {0 1} {
    set flop [find_cell [format {u_update.buffer\[%d\]$_DFF_P_} [expr {164 + $bit}]]]
    set select [only [lmap iterm [net_loads [pin_net $flop QN] AO21*] { $iterm getInst }] "head type $bit select"]
    set type_n($bit) [pin_net $select Y]
}
set type_0 [pin_net [[only [net_loads $type_n(0) INV*] "type 0 inverter"] getInst] Y]

# Invalidate-all: the OAI21 of the inverted invalidate decode, the inverted processing and rst_n
# gives the clear of every unit, with the reset folded in.
set process_n [pin_net [[only [net_loads $process INV*] "processing inverter"] getInst] Y]
set clear_gate [[only [net_loads $process_n OAI21*] "clear gate"] getInst]
set is_invalidate_n [pin_net $clear_gate A1]
puts "Invalidate-all: clear gate [$clear_gate getName]"

# Lookup issue: the AND3 of the true enable with the sweep's inverted output (through a placement
# buffer) and the loop's state
set enable_true [pin_net [[only [net_loads $enable_n INV*] "enable inverter"] getInst] Y]
set lookup_pins {}
foreach iterm [net_loads $enable_true AND3*] {
    if {[fanin_registers [pin_net [$iterm getInst] B] 2] eq [list {u_update.sweep_active$_SDFF_PP1_}]} { lappend lookup_pins $iterm }
}
set lookup_pin [only $lookup_pins "lookup issue gate"]
puts "Lookup issue: [[$lookup_pin getInst] getName]/[[$lookup_pin getMTerm] getName]"

# Queue match: the inverted enable enters each entry's compare directly or through one buffer. A
# queue entry's gate has queue registers and no L1 register in the fan-in of its other inputs; the
# L1 hit gates on the same nets keep the plain enable.
set match_pins {}
set match_nets [list $enable_n]
foreach iterm [net_loads $enable_n BUF*] { lappend match_nets [pin_net [$iterm getInst] Y] }
foreach net $match_nets {
    foreach iterm [net_loads $net *] {
        set inst [$iterm getInst]
        if {$inst eq $enable_keep || [[$iterm getMTerm] getName] eq "SI"} continue
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} continue
        set registers {}
        foreach other [$inst getITerms] {
            if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
            lappend registers {*}[fanin_registers [$other getNet] 8]
        }
        set queue [llength [lsearch -all $registers u_queue.*]]
        set first_level [llength [lsearch -all $registers u_l1.*]]
        if {$queue && !$first_level} { lappend match_pins $iterm }
    }
}
if {[llength $match_pins] != 16} { error "expected the match gates of 16 queue entries, found [llength $match_pins]" }
puts "Queue match: [llength $match_pins] entry gates"

# Scan neighbour: the flop whose scan input the BTB enable drives
set scan_pins {}
foreach iterm [$enable_n getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend scan_pins $iterm }
}
set scan_next_pin [only $scan_pins "scan successor"]

# Edits
# Every pin that changes net is recorded, so that both nets are routed again.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

set new_cells {}
proc add_cell {name master connections} {
    global new_cells
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    dict for {pin net} $connections { attach [$inst findITerm $pin] $net }
    lappend new_cells $inst
    return $inst
}

# Nets and cells never share a name, since a SPEF reader takes NAME:N for a pin of cell NAME.
proc add_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }

# L2 lookup enable register, on the BTB enable's scan enable; its clock leaf is chosen once placed
set l2_enable_n [add_net {u_update.l2_enable_n}]
set l2_enable_d [add_net {u_update.l2_enable_next}]
set l2_flop [add_cell {u_update.l2_enable$_SDFFE_PN1P_} SDFHx1_ASAP7_75t_L [dict create \
    SE [pin_net $enable_flop SE] D $l2_enable_d QN $l2_enable_n]]

# Selector decode: type 0 loads the BTB enable, type 1 the L2 lookup enable
set sets_enable [add_net eco_l2_sets_enable]
add_cell eco_l2_select_enable AND3x1_ASAP7_75t_L [dict create A $is_enable B $type_n(1) C $type_n(0) Y $sets_enable]
attach [$enable_load_n findITerm A] $sets_enable
attach [$enable_keep findITerm A1] $sets_enable

set sets_lookup_n [add_net eco_l2_sets_lookup_n]
add_cell eco_l2_select_lookup NAND3x1_ASAP7_75t_L [dict create A $is_enable B $type_n(1) C $type_0 Y $sets_lookup_n]

# Next state of the L2 lookup enable, built as the BTB enable's
set l2_load [add_net eco_l2_load]
set l2_load_n [add_net eco_l2_load_n]
set l2_keep [add_net eco_l2_keep]
set l2_next_n [add_net eco_l2_next_n]
add_cell eco_l2_load_gate NOR2x1_ASAP7_75t_L [dict create A $sets_lookup_n B $process_n Y $l2_load]
add_cell eco_l2_load_inverse INVx1_ASAP7_75t_L [dict create A $l2_load Y $l2_load_n]
add_cell eco_l2_keep_gate OR2x2_ASAP7_75t_L [dict create A $l2_load B $l2_enable_n Y $l2_keep]
add_cell eco_l2_next OA211x2_ASAP7_75t_L [dict create A1 $taken_n A2 $l2_load_n B $l2_keep C $reset_n Y $l2_next_n]
add_cell eco_l2_next_inverse INVx1_ASAP7_75t_L [dict create A $l2_next_n Y $l2_enable_d]

# Lookups on again: the packet also clears as invalidate-all does
set clear_n [add_net eco_l2_no_clear]
add_cell eco_l2_resume OA21x2_ASAP7_75t_L [dict create A1 $sets_lookup_n A2 $taken_n B $is_invalidate_n Y $clear_n]
attach [$clear_gate findITerm A1] $clear_n

# Lookup issue and queue match take the L2 lookup enable
set lookup_enable [add_net eco_l2_lookup_enable]
add_cell eco_l2_lookup NOR2x1_ASAP7_75t_L [dict create A $enable_n B $l2_enable_n Y $lookup_enable]
attach $lookup_pin $lookup_enable

set match_off [add_net eco_l2_queue_match_n]
add_cell eco_l2_queue OR2x4_ASAP7_75t_L [dict create A $enable_n B $l2_enable_n Y $match_off]
foreach iterm $match_pins { attach $iterm $match_off }

# Scan: the new register follows the BTB enable on its chain
attach [$l2_flop findITerm SI] $enable_n
attach $scan_next_pin $l2_enable_n
puts "Scan: [$l2_flop getName] between [$enable_flop getName] and [[$scan_next_pin getInst] getName]"

puts "New cells: [llength $new_cells]"

# Placement
# Each new cell goes into the run of fill nearest the cells that it drives, with one site of fill
# left on each side. That keeps the DFM padding of the new cells and of their neighbours, and no
# existing cell moves. Only the fill under the new cells is removed, and the gaps are filled again.
set rows [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [dict create orient [$row getOrient] x_min [$box xMin] x_max [$box xMax] cells {}]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "cell"}]
    dict with rows [$box yMin] { lappend cells [list [$box xMin] [$box xMax] $kind $inst] }
}

# Runs of fill in one row, as {start end} pairs
proc fill_runs {row} {
    set runs {}
    foreach item [lsort -integer -index 0 [dict get $row cells]] {
        lassign $item x1 x2 kind
        if {$kind ne "fill"} continue
        if {[llength $runs] && [lindex $runs end 1] == $x1} {
            lset runs end 1 $x2
        } else {
            lappend runs [list $x1 $x2]
        }
    }
    return $runs
}

set removed_fill {}
proc place_in_fill {inst x_target y_target} {
    global rows site_width row_height removed_fill
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y row} $rows {
        if {abs($y + $row_height / 2 - $y_target) > 40 * $row_height} continue
        set origin [dict get $row x_min]
        foreach run [fill_runs $row] {
            lassign $run start end
            set low [expr {$start + $site_width}]
            set high [expr {$end - $site_width - $width}]
            if {$high < $low} continue
            set x [expr {min(max($x_target - $width / 2, $low), $high)}]
            set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
            if {$x < $low} { incr x $site_width }
            set cost [expr {abs($x + $width / 2 - $x_target) + abs($y + $row_height / 2 - $y_target)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
        }
    }
    if {![llength $best]} { error "no fill run for [$inst getName] near ($x_target, $y_target)" }
    lassign $best cost x y

    # Fill under the cell goes; a filler that reaches past the cell leaves a gap for the refill.
    set kept {}
    foreach item [dict get $rows $y cells] {
        lassign $item x1 x2 kind other
        if {$kind eq "fill" && $x1 < $x + $width && $x2 > $x} {
            lappend removed_fill [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $item
        }
    }
    lappend kept [list $x [expr {$x + $width}] cell $inst]
    dict set rows $y cells $kept
    $inst setOrient [dict get $rows $y orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Placed %s (%s) at (%.3f, %.3f) um, %.1f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
}

# Centre of the placed cells that a new cell drives
proc load_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
            set box [$other getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The register goes beside the BTB enable, then each gate beside its placed loads.
set box [$enable_flop getBBox]
place_in_fill $l2_flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
set waiting [lrange $new_cells 1 end]
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set centre [load_centre $inst]
        if {![llength $centre]} { lappend still $inst; continue }
        place_in_fill $inst {*}$centre
    }
    if {[llength $still] == [llength $waiting]} { error "cells with no placed load: [lmap inst $still { $inst getName }]" }
    set waiting $still
}

# Clock: the ungated leaf of the built tree whose buffer is nearest the new register
set flop_box [$l2_flop getBBox]
set best {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {![llength [net_loads $net SDF*]]} continue
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
}
set leaf [lindex $best 1]
attach [$l2_flop findITerm CLK] $leaf
puts [format "Clock: leaf %s, buffer %.1f um away, %d sinks" [$leaf getName] [ord::dbu_to_microns [lindex $best 0]] \
    [llength [net_loads $leaf *]]]

# Hold on the new scan links
# The register sits between two flops of one clock leaf, so its scan input and the next flop's
# follow a QN pin a few microns away. A link with less than the margin at the fast corner, on
# wires estimated from placement, gets a buffer placed as the gates were.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set hold_margin 10.0
set scan_pins [list [$l2_flop findITerm SI] $scan_next_pin]
foreach iterm $scan_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slack [get_property [get_pins $name] slack_min]
    puts [format "Scan link hold at %s: %.1f ps" $name $slack]
    if {$slack >= $hold_margin} continue
    set source [$iterm getNet]
    set delayed [add_net "eco_l2_scan_delayed_[llength $new_cells]"]
    set buffer [add_cell "eco_l2_scan_hold_[llength $new_cells]" BUFx2_ASAP7_75t_R [dict create A $source Y $delayed]]
    attach $iterm $delayed
    set box [[$iterm getInst] getBBox]
    place_in_fill $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fill back in the gaps
filler_placement -prefix ECO_FILL_ {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
require_supply_pins

# Global route of the changed nets
# Only nets whose pins changed lose their wires; every other wire stays as routed in release 1.1.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
puts "Nets to route: [dict size $touched]"
set report [open $eco_dir/reports/touched_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
set report [open $eco_dir/reports/removed_fill.txt w]
puts $report [join [lsort $removed_fill] "\n"]
close $report
puts "Fill cells removed: [llength $removed_fill]"
set report [open $eco_dir/reports/new_cells.txt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
write_db $eco_dir/5_eco_placed.odb

# Detailed route
# Each attempt runs in a session of its own, which the router needs after a stop (its own copy of
# the design stays behind in the session). After a stop on DRT-1231 the pin's net joins the nets
# routed again. A whole-die route is no part of this stage, so the stage fails after five stops.
set route_in $eco_dir/5_eco_placed.odb
set clear_pins {}
for {set attempt 1} {1} {incr attempt} {
    set log $eco_dir/logs/route_$attempt.log
    set command [list env ECO_ROUTE_IN=$route_in ECO_ROUTE_OUT=$eco_dir/5_eco_routed.odb \
        ECO_ROUTE_DRC=$eco_dir/reports/route_drc.rpt ECO_ROUTE_CLEAR_PINS=$clear_pins \
        openroad -threads [thread_count] -no_init -no_splash -exit $::env(ECO_SCRIPTS)/l2_enable_route.tcl]
    set status [catch {exec bash -o pipefail -c "[join [lmap word $command { format '%s' $word }]] 2>&1 | tee $log" >@ stdout} message options]
    if {!$status} break
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} { error "the ECO route failed: $message" }
    set text [read [set file [open $log]]]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} { error "DRT-1231 without a pin in $log" }
    puts "WARNING: route attempt $attempt stopped on DRT-1231 at $pin"
    lappend clear_pins $pin
    if {$attempt == 5} { error "the ECO route stopped on DRT-1231 five times: $clear_pins" }
}
set report [open $eco_dir/reports/route_stops.txt w]
puts $report [join $clear_pins "\n"]
close $report
puts "Route attempts: $attempt, DRT-1231 stops at: $clear_pins"
