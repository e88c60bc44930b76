# Whole-die detailed route of an ECO database from the guides that it keeps

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(ECO_REROUTE_IN)
dfm_trunk_layers

# Every signal wire goes, so that no net starts from a partial route.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "Nets routed again from their guides: $destroyed"

# Same cap as the route stage
set drc_report $::env(ECO_REROUTE_DRC)
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 -droute_end_iter 16
trunk_release
puts "Router markers after the whole-die route: [router_markers $drc_report]"
if {![design_is_routed -verbose]} {
    write_db [file rootname $::env(ECO_REROUTE_OUT)]_failed.odb
    error "unrouted nets after the whole-die route"
}
write_db $::env(ECO_REROUTE_OUT)

# Extraction, stage report and database of the ECO stage, when this route ran inside it
if {[info exists ::env(ECO_REROUTE_FINAL)]} {
    set ::env(EXTRACT_ODB) $::env(ECO_REROUTE_OUT)
    exec openroad -threads [thread_count] -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
    source $::env(FLOW_SCRIPTS)/libraries.tcl
    source $::env(FLOW_SCRIPTS)/parasitics.tcl
    set ::scan_enable_free 1
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    foreach corner {slow fast} { read_spef -corner $corner $::env(EXTRACT_SPEF) }
    report_stage eco
    write_db $::env(ECO_REROUTE_FINAL)
}
