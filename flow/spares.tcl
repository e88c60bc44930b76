# Spare groups for metal-only changes, placed and fixed at floorplan

source $::env(FLOW_SCRIPTS)/spare_grid.tcl

set block [ord::get_db_block]
set masters [spare_masters]
dict for {kind master} $masters { puts "Spare $kind: [$master getName]" }
set pad_master [spare_pad_master]
puts "Spare padding filler: [$pad_master getName]"
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clearance $site_width

# Row segments by height
# Rows were trimmed around the SRAMs, the keep-out and the pin channels, so one height can hold
# several segments.
set levels [dict create]
foreach row [$block getRows] {
    dict lappend levels [lindex [$row getOrigin] 1] $row
}
set level_ys [lsort -integer [dict keys $levels]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells already placed: SRAMs, taps and end caps
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc spare_slot {occupied y x width limit} {
    global clearance
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span left right
            if {$x - $clearance < $right && $left < $x + $width + $clearance} {
                set x [expr {$right + $clearance}]
                set moved 1
            }
        }
    }
    if {$x + $width > $limit} { return "" }
    return $x
}

# Padded width of a cell in a group's layout
set padded_kinds {}
foreach {kind count stem padded} $spare_mix {
    if {$padded} { lappend padded_kinds $kind }
}
proc spare_width {name} {
    global masters padded_kinds site_width
    set kind [string trimright $name 0123456789]
    set width [[dict get $masters $kind] getWidth]
    if {$kind in $padded_kinds} { incr width [expr {2 * $site_width}] }
    return $width
}
set group_width 0
foreach cells $spare_rows {
    set width 0
    foreach name $cells { incr width [spare_width $name] }
    set group_width [expr {max($group_width, $width)}]
}

# Groups at the grid points
set exclusions [spare_exclusions $macro_halo]
set groups 0
set skipped {}
set cell_count 0
set pad_count 0
set spare_area 0
foreach point [spare_grid_points $spare_pitch] {
    lassign $point grid_row grid_column point_x point_y
    set prefix spare_${grid_row}_${grid_column}
    set centre_x [ord::microns_to_dbu $point_x]
    set centre_y [ord::microns_to_dbu $point_y]

    # Three row heights around the point, nearest first in the middle
    set nearest 0
    for {set index 0} {$index < [llength $level_ys]} {incr index} {
        if {abs([lindex $level_ys $index] + $row_height / 2 - $centre_y) <
            abs([lindex $level_ys $nearest] + $row_height / 2 - $centre_y)} { set nearest $index }
    }
    set first [expr {max(0, min($nearest - 1, [llength $level_ys] - [llength $spare_rows]))}]
    set ys [lrange $level_ys $first [expr {$first + [llength $spare_rows] - 1}]]
    set x1 [expr {$centre_x - $group_width / 2}]
    set x2 [expr {$x1 + $group_width}]
    set footprint [list [expr {$x1 - $clearance}] [lindex $ys 0] [expr {$x2 + $clearance}] [expr {[lindex $ys end] + $row_height}]]
    if {![spare_box_clear $footprint $exclusions]} {
        lappend skipped "$prefix (SRAM, halo or blockage)"
        continue
    }

    # Row segment under the footprint at each height
    set segments {}
    foreach y $ys {
        set found ""
        foreach row [dict get $levels $y] {
            set box [$row getBBox]
            if {[$box xMin] <= $x1 - $clearance && [$box xMax] >= $x2 + $clearance} { set found $row }
        }
        if {$found eq ""} break
        lappend segments $found
    }
    if {[llength $segments] != [llength $spare_rows]} {
        lappend skipped "$prefix (no row under the footprint)"
        continue
    }

    # Slots, one site each side of a padded cell
    set slots {}
    foreach cells $spare_rows row $segments {
        set origin_x [lindex [$row getOrigin] 0]
        set y [lindex [$row getOrigin] 1]
        set limit [[$row getBBox] xMax]
        set x [expr {$origin_x + (($x1 - $origin_x) / $site_width) * $site_width}]
        foreach name $cells {
            set width [spare_width $name]
            set x [spare_slot $occupied $y $x $width $limit]
            if {$x eq ""} break
            set kind [string trimright $name 0123456789]
            set offset [expr {$kind in $padded_kinds ? $site_width : 0}]
            lappend slots [list $name [expr {$x + $offset}] $y [$row getOrient]]
            set x [expr {$x + $width}]
        }
        if {$x eq ""} break
    }
    if {[llength $slots] != [llength [concat {*}$spare_rows]]} {
        lappend skipped "$prefix (row full)"
        continue
    }

    # Cells
    set cells [dict create]
    set pads 0
    foreach slot $slots {
        lassign $slot name x y orient
        set kind [string trimright $name 0123456789]
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set cells $name $inst
        dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
        if {$kind in $padded_kinds} {
            # A fixed filler in each padding site, since the detailed placer pads only the cells it moves
            foreach pad_x [list [expr {$x - $site_width}] [expr {$x + [$master getWidth]}]] {
                set pad [odb::dbInst_create $block $pad_master ${prefix}_pad$pads]
                $pad setOrient $orient
                $pad setLocation $pad_x $y
                $pad setPlacementStatus FIRM
                incr pads
                incr pad_count
            }
        }
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cell_count
    }

    # Tie nets
    set tie_high [odb::dbNet_create $block ${prefix}_tie_high]
    set tie_low [odb::dbNet_create $block ${prefix}_tie_low]
    [[dict get $cells tiehi0] findITerm H] connect $tie_high
    [[dict get $cells tielo0] findITerm L] connect $tie_low

    # Gates: inputs low, outputs open
    dict for {name inst} $cells {
        if {[string trimright $name 0123456789] ni $spare_gate_kinds} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_low }
        }
    }

    # Clock gate: enable high, test enable on scan_en
    set gate [dict get $cells icg0]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $tie_high
    [$gate findITerm SE] connect $scan_enable
    set gated_clock [odb::dbNet_create $block ${prefix}_gated_clock]
    [$gate findITerm GCLK] connect $gated_clock

    # Flops behind the gate, D low; SI and QN are stitched with the chains
    foreach name {flop0 flop1} {
        set flop [dict get $cells $name]
        [$flop findITerm CLK] connect $gated_clock
        [$flop findITerm D] connect $tie_low
        [$flop findITerm SE] connect $scan_enable
    }
    incr groups
}
puts [format "Spare groups: %d of %d grid points at %.1f um pitch, %d cells, %.1f um2, %d padding fillers" \
    $groups [llength [spare_grid_points $spare_pitch]] $spare_pitch $cell_count $spare_area $pad_count]
foreach item $skipped { puts "Spare grid point skipped: $item" }
if {!$groups} { error "no spare group could be placed" }
