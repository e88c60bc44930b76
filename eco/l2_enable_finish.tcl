# Final database of the release 1.2 ECO: extraction, timing of both corners and the final views

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
set eco_dir $::env(ECO_DIR)
set routed $eco_dir/5_eco_routed.odb
read_db $routed
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
require_supply_pins
if {![design_is_routed -verbose]} { error "unrouted nets in $routed" }

# Final database and DEF, written before extraction as in the release flow
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

# Timing on extracted wires
set spef $eco_dir/6_final.spef
set ::env(EXTRACT_ODB) $routed
set ::env(EXTRACT_SPEF) $spef
exec openroad -threads [thread_count] -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage eco_final

# Paths through the new cells
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match eco_l2_* $name] && ![string match {u_update.l2_enable$*} $name]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        puts [format "ECO cell %-36s %-24s setup %7.1f ps, hold %7.1f ps" $name [[$inst getMaster] getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
