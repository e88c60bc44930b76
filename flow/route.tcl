# Detailed routing of kalonji_btb

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
read_db $::env(FLOW_DIR)/5_global_route.odb
dfm_trunk_layers
if {![grt::have_routes]} { error "5_global_route.odb holds no global routes" }

# Clock trunk first
# Routed among the signal nets, the trunk reached 58 of its 99 cluster buffers through M4 and M5
# jogs of up to 12 um (R06), where the M6 tracks over a pin were already taken. The trunk is
# routed alone first, with every other net held as a special net, which the router leaves alone;
# the full route then keeps the trunk's wires.
set block [ord::get_db_block]
set trunk [dict create]
foreach net [dfm_trunk_nets] { dict set trunk [$net getName] 1 }
# The router refuses guides on special nets (DRT-0218), so the held nets lose theirs for the trunk
# route and get them back from a guide file.
set guide_file $::env(FLOW_DIR)/5_global_route.guide
write_guides $guide_file
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
    $net clearGuides
    $net setSpecial
    lappend held $net
}
puts "Trunk route: [dict size $trunk] trunk nets, [llength $held] nets held"
detailed_route -output_drc $::env(FLOW_DIR)/reports/trunk_drc.rpt -verbose 1 -droute_end_iter 8
foreach net $held { $net clearSpecial }
read_guides $guide_file
puts "Router markers after the trunk route: [router_markers $::env(FLOW_DIR)/reports/trunk_drc.rpt]"

# Detailed route
# The route stops after sixteen iterations, and the ECO stage's route takes any markers left.
# ROUTE_END_ITER overrides the cap.
set drc_report $::env(FLOW_DIR)/reports/route_drc.rpt
set end_iteration 16
if {[info exists ::env(ROUTE_END_ITER)]} { set end_iteration $::env(ROUTE_END_ITER) }
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 -droute_end_iter $end_iteration

# Router markers
set markers [router_markers $drc_report]
puts "Router markers after detailed routing: $markers"

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to repair;
# the check still runs so that a rule added later is seen.
set antenna_nets [check_antennas -report_file $::env(FLOW_DIR)/reports/antennas.rpt]
puts "Nets with antenna violations: $antenna_nets"

# Router markers go on to the ECO stage, whose detailed route repairs them.
if {$markers || $antenna_nets} { puts "Detailed route left $markers router markers and $antenna_nets antenna nets for the ECO stage" }
if {![design_is_routed -verbose]} {
    write_db $::env(FLOW_DIR)/5_route_failed.odb
    error "unrouted nets after detailed routing; see 5_route_failed.odb"
}
write_db $::env(FLOW_DIR)/5_route.odb
