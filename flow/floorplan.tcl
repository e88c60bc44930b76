# Floorplan of kalonji_btb: die, SRAM rows, keep-out, corridor, pins, taps and scan flops

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl

# Design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $design
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Synthesized area
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} { error "expected eight SRAMs, found [llength $macros]" }
puts [format "Synthesized area: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]

# Die size
# The outline was fixed at RTL freeze (50% starting utilization, 1.25:1); later netlists keep it.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin [expr {$core_margin_rows * $row_height}]
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
puts [format "Die %.3f x %.3f um (%.4f:1), core margin %.3f um, starting utilization %.1f%%" $die_width $die_height \
    [expr {$die_width / $die_height}] $margin [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
lassign [ord::get_core_area] core_x1 core_y1 core_x2 core_y2

# SRAM placement
# Origins are pulled to the M4 track grid, so that the left-edge pins sit on tracks in every orientation.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
proc place_macro {inst x y orientation pull} {
    global track_origin track_step
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin_box [$iterm getBBox]; break }
    }
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {($centre - $track_origin) % $track_step}]
    set shift [expr {$pull eq "down" ? -$offset : ($offset ? $track_step - $offset : 0)}]
    $inst setLocation [ord::microns_to_dbu $x] [expr {[ord::microns_to_dbu $y] + $shift}]
    $inst setPlacementStatus FIRM
}
proc bank_way {macros bank way} {
    foreach inst $macros {
        if {[string match "u_l2_${bank}_way${way}*" [$inst getName]]} { return $inst }
    }
    error "no SRAM under u_l2_${bank}_way$way"
}
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]

# Even bank along the north edge
# Pairs face each other across a pin channel; R0 and MY keep the read data at the south end of the pin edge.
set east [expr {$die_width - $keepout_size - $even_bank_keepout_gap}]
set north_y [expr {$core_y2 - $macro_height}]
set pair_width [expr {2 * $macro_width + $pin_channel_width}]
set channels {}
foreach pair {1 0} {
    set pair_x [expr {$east - (2 - $pair) * $pair_width}]
    place_macro [bank_way $macros even [expr {2 * $pair}]] $pair_x $north_y MY down
    place_macro [bank_way $macros even [expr {2 * $pair + 1}]] [expr {$pair_x + $macro_width + $pin_channel_width}] $north_y R0 down
    lappend channels [list [expr {$pair_x + $macro_width}] $north_y [expr {$pair_x + $macro_width + $pin_channel_width}] $core_y2]
}
set even_west [expr {$east - 2 * $pair_width}]

# Odd bank along the south edge, flush with the southeast corner
# R180 and MX turn the read data to the north end of the pin edge.
foreach pair {1 0} {
    set pair_x [expr {$core_x2 - (2 - $pair) * $pair_width}]
    place_macro [bank_way $macros odd [expr {2 * $pair}]] $pair_x $core_y1 R180 up
    place_macro [bank_way $macros odd [expr {2 * $pair + 1}]] [expr {$pair_x + $macro_width + $pin_channel_width}] $core_y1 MX up
    lappend channels [list [expr {$pair_x + $macro_width}] $core_y1 [expr {$pair_x + $macro_width + $pin_channel_width}] [expr {$core_y1 + $macro_height}]]
}

# Macro legality
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [ord::microns_to_dbu $core_x1] || $y1 < [ord::microns_to_dbu $core_y1] ||
        $x2 > [ord::microns_to_dbu $core_x2] || $y2 > [ord::microns_to_dbu $core_y2]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $boxes {
        lassign $other name ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { error "[$inst getName] overlaps $name" }
    }
    lappend boxes [list [$inst getName] $x1 $y1 $x2 $y2]
    puts [format "SRAM %-24s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

# Row removal under a blockage
# cut_rows serves only macros, so rows under the keep-out and the pin channels are trimmed here.
proc dbu_box {box} { lmap value $box { ord::microns_to_dbu $value } }
proc trim_rows {box} {
    set block [ord::get_db_block]
    lassign [dbu_box $box] x1 y1 x2 y2
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set left [expr {($x1 - $origin_x) / $site_width}]
        set right_start [expr {$origin_x + (($x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set right [expr {([$bounds xMax] - $right_start) / $site_width}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $site_width
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right $site_width
        }
    }
}

# Keep-out at the northeast corner on every layer
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
odb::dbBlockage_create $block {*}[dbu_box $keepout]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}[dbu_box $keepout] }
}
trim_rows $keepout

# Pin channels blocked for placement
foreach channel $channels {
    odb::dbBlockage_create $block {*}[dbu_box $channel]
    trim_rows $channel
}

# Rows around the SRAMs and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Corridor
dfm_corridor

# Pins
# The pin placer may centre a pin on a region's end, so the regions stop short of the corridor.
lassign [dfm_corridor_box] corridor_x1
set south_limit [expr {$corridor_x1 - $pin_corridor_clearance}]
set north_limit [expr {min($south_limit, $even_west - $macro_halo)}]
exclude_io_pin_region -region top:[expr {$die_width - $keepout_size}]-$die_width
exclude_io_pin_region -region right:[expr {$die_height - $keepout_size}]-$die_height
set west_pins {pred_* redirect_*}
set south_pins {upd_*}
set north_pins {rst_n scan_*}
set_io_pin_constraint -region left:* -pin_names [get_ports $west_pins]
set_io_pin_constraint -region bottom:0-$south_limit -pin_names [get_ports $south_pins]
set_io_pin_constraint -region top:0-$north_limit -pin_names [get_ports $north_pins]
set clock_layer [$tech findLayer $clock_pin_layer]
set clock_pin_width [ord::dbu_to_microns [$clock_layer getWidth]]
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 [expr {$die_height / 2.0}]] \
    -pin_size [list [expr {4 * $clock_pin_width}] $clock_pin_width] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Scan flops
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Spare groups for metal-only changes
source $::env(FLOW_SCRIPTS)/spares.tcl

write_db $::env(FLOW_DIR)/2_floorplan.odb
