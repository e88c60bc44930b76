# Detailed route of the ECO's changed nets, in a session of its own
#
# The router works on the nets without wires and keeps every other wire, with the clock trunk held
# as in the release flow. It can stop on DRT-1231 at a pin of a net that the ECO did not touch: a
# routed wire runs along that pin across the edge of a routing window, and the window beyond finds
# no access point. The session then exits with status 3, and the stage routes again with the wires
# of that pin's net removed too.

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

dfm_trunk_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment $trunk_layers 0.0

# Nets at the pins of earlier stops lose their wires and get new global routes, since the release
# database keeps no guides.
if {[info exists ::env(ECO_ROUTE_CLEAR_PINS)] && [llength $::env(ECO_ROUTE_CLEAR_PINS)]} {
    global_route -start_incremental
    foreach pin $::env(ECO_ROUTE_CLEAR_PINS) {
        regexp {^(.*)/([^/]+)$} $pin -> instance_name terminal
        set inst [$block findInst $instance_name]
        if {$inst eq "NULL"} { error "no instance for the pin $pin" }
        set net [[$inst findITerm $terminal] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "Routed again after DRT-1231 at $pin: [$net getName]"
    }
    global_route -end_incremental
}

trunk_hold
set drc_report $::env(ECO_ROUTE_DRC)
if {[catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8} message]} {
    if {![string match *DRT-1231* $message]} { error $message $::errorInfo }
    exit 3
}
trunk_release
puts "Router markers after the ECO route: [router_markers $drc_report]"
if {![design_is_routed -verbose]} { error "unrouted nets after the ECO route" }
write_db $::env(ECO_ROUTE_OUT)
