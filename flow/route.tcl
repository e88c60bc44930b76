# Detailed routing of kalonji_btb

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(FLOW_DIR)/5_global_route.odb
dfm_trunk_layers
if {![grt::have_routes]} { error "5_global_route.odb holds no global routes" }

# Clock trunk, drawn by the flow and held fixed while the signal nets are routed
trunk_plan
trunk_hold

# Detailed route
# The route stops after sixteen iterations, and the ECO stage's route takes any markers left.
# ROUTE_END_ITER overrides the cap.
set drc_report $::env(FLOW_DIR)/reports/route_drc.rpt
set end_iteration 16
if {[info exists ::env(ROUTE_END_ITER)]} { set end_iteration $::env(ROUTE_END_ITER) }
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 -droute_end_iter $end_iteration
trunk_release

# Router markers
set markers [router_markers $drc_report]
puts "Router markers after detailed routing: $markers"
puts "Clock trunk nets, for the hand-off report's trunk rule: [llength [dfm_trunk_nets]]"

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
