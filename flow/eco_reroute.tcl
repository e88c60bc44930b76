# Detailed route of an ECO database: the nets at the router's markers, or the whole die from the
# guides that the database keeps

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(ECO_REROUTE_IN)
dfm_trunk_layers

trunk_hold
set block [ord::get_db_block]
if {[info exists ::env(ECO_REROUTE_MARKERS)]} {
    # Nets at the router's markers lose their wires, and every other wire stays.
    set marked [dict create]
    set report [open $::env(ECO_REROUTE_MARKERS)]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set marked [$net getName] $net }
        }
    }
    close $report
    dict for {name net} $marked { odb::dbWire_destroy [$net getWire] }
    puts "Signal nets at the markers routed again: [dict size $marked]"
    write_db $::env(ECO_REROUTE_MARKED)
    set end_iteration 8
} else {
    # Every signal wire goes, so that no net starts from a partial route.
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "Nets routed again from their guides: $destroyed"
    # Same cap as the route stage
    set end_iteration 16
}

set drc_report $::env(ECO_REROUTE_DRC)
if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 -droute_end_iter $end_iteration} message]} {
    if {![info exists ::env(ECO_REROUTE_MARKERS)] || ![string match *DRT-1231* $message]} { error $message $::errorInfo }
    puts "WARNING: $message"
    exit 3
}
trunk_release
puts "Router markers after the route: [router_markers $drc_report]"
if {![design_is_routed -verbose]} {
    write_db [file rootname $::env(ECO_REROUTE_OUT)]_failed.odb
    error "unrouted nets after the route"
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
