# Picture of the ECO's changed area: the new register and its gates beside the BTB enable

read_db $::env(ECO_DIR)/6_final.odb
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match eco_l2_* $name] && ![string match {u_update.l2_enable$*} $name]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] > 40} continue
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    gui::highlight_inst $name 0
}
set margin [ord::microns_to_dbu 3]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { ord::dbu_to_microns $value }]
# Only the cells are drawn, with the new ones and the nets routed again highlighted.
gui::set_display_controls "Nets/*" visible false
foreach name [split [string trim [read [set file [open $::env(ECO_DIR)/reports/touched_nets.txt]]]] "\n"] {
    gui::highlight_net $name 1
}
close $file
puts "ECO picture: $area um"
save_image -area $area -resolution 0.015 $::env(ECO_DIR)/reports/eco_area.png
exit
