# Spare groups: cell mix, layout and grid, shared by the spare stage and its check

# Cell mix of one group
# Each entry is kind, count, master stem and whether the DFM padding rule applies.
set spare_mix {
    nand  4 NAND2 0
    nor   4 NOR2  0
    inv   4 INV   0
    buf   2 BUF   0
    aoi   2 AOI22 1
    oai   2 OAI22 1
    icg   1 ICG   1
    flop  2 SDFH  1
    tiehi 1 TIEHI 0
    tielo 1 TIELO 0
}

# Rows of one group, south to north
# The tie cells sit in the middle row, beside most of the pins they drive.
set spare_rows {
    {aoi0 aoi1 oai0 oai1 buf0 buf1}
    {tiehi0 tielo0 nand0 nand1 nand2 nand3 nor0 nor1 nor2 nor3 inv0 inv1 inv2 inv3}
    {flop0 icg0 flop1}
}

# Gate kinds whose inputs go to the tie-low net and whose outputs stay open
set spare_gate_kinds {nand nor inv buf aoi oai}

# Master of each kind
# The smallest LVT drive of the kind. The reduced drives (xp and x1p) are left out, as everywhere
# else in the flow. LVT matches the flops and clock buffers, and a metal change cannot swap a
# threshold later.
proc spare_masters {} {
    global spare_mix
    set masters [dict create]
    foreach {kind count stem padded} $spare_mix {
        set best ""
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {![regexp "^${stem}x\[0-9\]\[0-9a-zA-Z\]*_ASAP7_75t_L\$" $name]} continue
                if {[string match *xp* $name] || [string match *x1p* $name] || [string match *DC_* $name]} continue
                set area [expr {[$master getWidth] * [$master getHeight]}]
                if {$best eq "" || $area < $best_area} {
                    set best $master
                    set best_area $area
                }
            }
        }
        if {$best eq ""} { error "no LVT master for spare kind $kind ($stem)" }
        dict set masters $kind $best
    }
    return $masters
}

# Filler for the padding sites of a group: the one-site LVT filler
# The detailed placer keeps padding only round the cells it moves, so each padding site of a fixed
# spare cell holds a fixed filler, named spare_<row>_<column>_pad<n>.
proc spare_pad_master {} {
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER*_ASAP7_75t_L [$master getName]] && [$master getWidth] == $site} { return $master }
        }
    }
    error "no one-site LVT filler for the spare padding sites"
}

# Kind of a spare cell name such as spare_3_4_nand2
proc spare_kind {name} {
    if {![regexp {^spare_[0-9]+_[0-9]+_([a-z]+)[0-9]+$} $name -> kind]} { return "" }
    return $kind
}

# Grid points over the core
# Columns and rows divide the core evenly at about the target pitch; each point gives row, column,
# x and y in microns.
proc spare_grid_points {pitch} {
    lassign [ord::get_core_area] x1 y1 x2 y2
    set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
    set rows [expr {max(1, round(($y2 - $y1) / $pitch))}]
    set step_x [expr {($x2 - $x1) / $columns}]
    set step_y [expr {($y2 - $y1) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list $row $column [expr {$x1 + ($column + 0.5) * $step_x}] [expr {$y1 + ($row + 0.5) * $step_y}]]
        }
    }
    return $points
}

# Areas a group must stay clear of, in database units: SRAMs with their halo, and every placement blockage
# (the keep-out and the pin channels among them)
proc spare_exclusions {halo} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_box_clear {box exclusions} {
    lassign $box x1 y1 x2 y2
    foreach other $exclusions {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { return 0 }
    }
    return 1
}
