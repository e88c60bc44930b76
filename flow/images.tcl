# Pictures of kalonji_btb: the routed layout, its clock nets and its placement with the spare groups,
# or global-route congestion

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
set reports $::env(FLOW_DIR)/reports

if {$::env(PICTURE) eq "layout"} {
    # LAYOUT_ODB gives an earlier stage's database, such as a trial's global route.
    read_db [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$::env(FLOW_DIR)/6_final.odb"}]
    set die [ord::get_die_area]
    save_image -area $die -resolution 0.1 $reports/layout.png

    # Clock nets alone, over the SRAM outlines
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -area $die -resolution 0.1 $reports/clock_nets.png

    # Placement without wires or the power grid, the spare groups highlighted
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Nets/*" visible false
    foreach layer {M8 M9 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_[0-9]+_[0-9]+_[a-z]+[0-9]+$} [$inst getName]] || [string match *_pad* [$inst getName]]} continue
        gui::highlight_inst [$inst getName] 0
        incr spares
    }
    puts "Placement picture: $spares spare cells highlighted"
    save_image -area $die -resolution 0.1 $reports/placement.png
} elseif {$::env(PICTURE) eq "units"} {
    # Registers by unit, since flat synthesis leaves the logic cells without a unit name
    read_db [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$::env(FLOW_DIR)/6_final.odb"}]
    set die [ord::get_die_area]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    set group 0
    foreach unit {u_predict u_l1 u_queue u_update u_replace u_decide u_l2_even u_l2_odd} {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $unit.* [$inst getName]]} continue
            gui::highlight_inst [$inst getName] [expr {min($group, 7)}]
            incr count
        }
        if {!$count} { error "no instances of $unit for the unit picture" }
        puts "Unit $unit: $count instances in highlight group $group"
        incr group
    }
    save_image -area $die -resolution 0.1 $reports/units.png
} else {
    # The heat map needs the router's own grid, so global routing runs again on the stage's database.
    read_db $::env(FLOW_DIR)/5_global_route.odb
    dfm_trunk_layers
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.0
    global_route -allow_congestion
    set die [ord::get_die_area]
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -area $die -resolution 0.1 $reports/congestion.png

    # The L1 flop array and its read muxes, found by the instances of the L1 module
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_l1.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { error "no L1 instances found for the flop array picture" }
    set area [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { ord::dbu_to_microns $value }]
    puts "Flop array picture: $area um"
    save_image -area $area -resolution 0.05 $reports/congestion_flop_array.png
}
exit
