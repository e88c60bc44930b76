# Hand-off views of kalonji_btb from the final database, one timing corner or one mode per session

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/views_lef.tcl
read_db $::env(FLOW_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set view_name $::env(VIEW_NAME)

# One corner's libraries
# A timing model written with several corners loaded takes the slow clock-to-output at every corner.
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavour $threshold_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Constraints and extracted wires
# For the timing models VIEWS_SDC is the functional SDC less its port driver, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(FLOW_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Mode constraints as the timer resolved them
# The project's SDCs source the sign-off command's port-budget helper, which the core's flow does
# not have; write_sdc leaves its results as plain commands with reference pins.
if {[info exists ::env(VIEW_MODE)]} {
    write_sdc -no_timestamp $views/$view_name.$::env(VIEW_MODE).sdc
    exit
}

write_timing_model -library_name ${view_name}_$corner $views/${view_name}_$corner.lib

# Corner-free views, written once with the 800 MHz grade's slow model
if {$corner eq "SS" && $view_name eq "kalonji_btb"} {
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/kalonji_btb.v

    # Abstract
    # write_abstract_lef obstructs the whole die on every occupied layer, so its OBS are split
    # around the corridor and the keep-out, which belong to the core.
    set areas [abstract_excluded_areas]
    write_abstract_lef -bloat_occupied_layers $views/views_abstract.lef
    split_obstructions $views/views_abstract.lef $views/kalonji_btb.lef $areas
    check_abstract $views/kalonji_btb.lef $views/views_abstract.lef $areas
}
