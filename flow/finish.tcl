# Fill, final database and DEF of kalonji_btb, then timing on extracted wires

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
read_db $::env(FLOW_DIR)/5_eco.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
source $::env(FLOW_SCRIPTS)/setup_swap.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Setup by threshold swap on the ECO's last wires
# The ECO stage swaps on the routed wires, and its resize route, or the whole-die route that a stop
# on DRT-1231 calls for, then moves wires on the paths it judged. The swaps run once more on that
# route's extraction, and change no wire. R26: the whole-die route left the queue's clock-gate
# enables 4.2 ps short after the ECO stage had reached +5.3 ps.
foreach corner {slow fast} { read_spef -corner $corner $::env(FLOW_DIR)/5_eco.spef }
set final_swapped [setup_swap_passes "Final threshold swap" 5.0 20.0]
puts "Final threshold swap: [dict size $final_swapped] cells to SLVT"

# Fill
# Plain fillers of every threshold flavour, so each gap can match its neighbours; decap cells placed
# after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
require_supply_pins

# Final views
# Both are written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def

# Timing on extracted wires
# The kit has one set of extraction rules, which serves both corners. The SDC is read above, ahead
# of the parasitics, since a load set after them is timed wrongly until they are read again.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(FLOW_DIR)/6_final.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_stage final
