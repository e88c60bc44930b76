# Global placement of kalonji_btb and scan stitching

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
read_db $::env(FLOW_DIR)/2_pdn.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set ::scan_enable_free 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -density $place_density -timing_driven

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Constraint coverage: every check_setup item stops the flow here, except the spare clock gate enables;
# names that match nothing are caught in the stage log.
require_constraint_coverage

# Supply connections of the repair buffers
global_connect
require_supply_pins

write_db $::env(FLOW_DIR)/3_global_place.odb
