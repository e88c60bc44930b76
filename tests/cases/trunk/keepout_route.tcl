# Trial of the clock trunk routed alone with lower layers kept out except around its pins
# Usage: openroad -exit tests/cases/trunk/keepout_route.tcl, with IN_ODB (a global-routed
# database), OUT_DIR, ITERS, WINDOW (um around each trunk pin), BLOCK_LAYERS (for example
# "M4 M5"), DRT_ARGS (extra router options, may be empty), PLATFORM_DIR and FLOW_SCRIPTS set
source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
read_db $::env(IN_ODB)
dfm_trunk_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Windows around the trunk's pins
set trunk [dict create]
set windows {}
set margin [ord::microns_to_dbu $::env(WINDOW)]
foreach net [dfm_trunk_nets] {
    dict set trunk [$net getName] 1
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin]-$margin}] [expr {[$box yMin]-$margin}] [expr {[$box xMax]+$margin}] [expr {[$box yMax]+$margin}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend windows [list [expr {[$box xMin]-$margin}] [expr {[$box yMin]-$margin}] [expr {[$box xMax]+$margin}] [expr {[$box yMax]+$margin}]]
    }
}

# Keep-outs over the rest of the die, band by band
set die [$block getDieArea]
set ys [list [$die yMin] [$die yMax]]
foreach window $windows { lappend ys [lindex $window 1] [lindex $window 3] }
set ys [lsort -integer -unique $ys]
set obstructions {}
for {set i 0} {$i < [llength $ys]-1} {incr i} {
    set y1 [lindex $ys $i]
    set y2 [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {$wy1 < $y2 && $wy2 > $y1} { lappend spans [list $wx1 $wx2] }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span sx1 sx2
        if {$sx1 > $x} { lappend obstructions [list $x $y1 $sx1 $y2] }
        if {$sx2 > $x} { set x $sx2 }
    }
    if {$x < [$die xMax]} { lappend obstructions [list $x $y1 [$die xMax] $y2] }
}
set created {}
foreach name $::env(BLOCK_LAYERS) {
    set layer [$tech findLayer $name]
    foreach box $obstructions { lappend created [odb::dbObstruction_create $block $layer {*}$box] }
}
puts "Trunk windows: [llength $windows], obstructions: [llength $created] on $::env(BLOCK_LAYERS)"

# Trunk alone, every other net held as a special net without guides
write_guides $::env(OUT_DIR)/all.guide
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
    $net clearGuides
    $net setSpecial
    lappend held $net
}
puts "Trunk route: [dict size $trunk] trunk nets, [llength $held] nets held"
detailed_route -output_drc $::env(OUT_DIR)/trunk_drc.rpt -verbose 1 -droute_end_iter $::env(ITERS) {*}[expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : ""}]
foreach net $held { $net clearSpecial }
foreach obstruction $created { odb::dbObstruction_destroy $obstruction }
read_guides $::env(OUT_DIR)/all.guide
puts "Router markers after the trunk route: [router_markers $::env(OUT_DIR)/trunk_drc.rpt]"
write_db $::env(OUT_DIR)/trunk.odb
