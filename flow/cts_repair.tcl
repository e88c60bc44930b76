# Clock tree of kalonji_btb: SRAM clock pins, then timing repair at both corners

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl
read_db $::env(FLOW_DIR)/4_1_tree.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set block [ord::get_db_block]

# Port budgets from the built tree
# The SRAMs' clock pins are still open here, and at_mean_arrival leaves macros out in any case.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Register latency at the slow corner
estimate_parasitics -placement
proc clock_arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
set latencies {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "fakeram_256x64"} continue
    lappend latencies [clock_arrival [get_full_name $pin]]
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "Register clock latency at the slow corner: %d pins, %.1f to %.1f ps, mean %.1f ps" \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target]

# SRAM clock pins on the register tree
# Each SRAM joins the net into its nearest clock gate through a chain of buffers, which grows
# until the SRAM's clock pin reaches the registers' mean latency. The chain is built of BUFx12f,
# since the clock pin alone is 25 fF.
# A spare clock gate serves no SRAM, so that a metal change finds its input net as placed.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { lappend gates $inst }
}
set sram_clocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst findITerm clk] : [continue]} }]
set chains [dict create]
foreach pin $sram_clocks {
    lassign [pin_point $pin] pin_x pin_y
    set nearest ""
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $gate; set best $distance }
    }
    $pin connect [[$nearest findITerm CLK] getNet]
    set name [[$pin getInst] getName]
    insert_clock_buffer [list $pin] "${name}_clock_buffer_0" BUFx12f_ASAP7_75t_L
    dict set chains $pin 1
}
set chain_limit 8
set tolerance 15.0
for {set pass 0} {$pass < $chain_limit} {incr pass} {
    estimate_parasitics -placement
    set growing 0
    dict for {pin length} $chains {
        set name [[$pin getInst] getName]
        if {[clock_arrival $name/clk] < $target - $tolerance && $length < $chain_limit} {
            insert_clock_buffer [list $pin] "${name}_clock_buffer_$length" BUFx12f_ASAP7_75t_L
            dict incr chains $pin
            incr growing
        }
    }
    if {!$growing} break
}
estimate_parasitics -placement
dict for {pin length} $chains {
    set name [[$pin getInst] getName]
    puts [format "SRAM %s: %d chain buffers, clock latency %.1f ps" $name $length [clock_arrival $name/clk]]
}
# Spare clock gates on the registers' latency
# A spare gate drives only its group's two flops, so they arrive a light gate after the gate's
# input: in R23's first pass the earliest spare flops came 14 ps before every other flop and set
# the skew at SS (87.7 ps, limit 80). A spare gate whose flops arrive more than the tolerance
# before the registers' mean latency gets a buffer ahead of its clock pin, one more a pass, up to
# the chain limit. The buffers are named clock_buffer_<group>_<n>, outside the spare names.
set spare_chains [dict create]
set spare_gates [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_[0-9]+_[0-9]+_icg0$}]]
for {set pass 0} {$pass < $chain_limit} {incr pass} {
    estimate_parasitics -placement
    set growing 0
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[0-9]+_[0-9]+)_icg0$} [$inst getName] -> group]} continue
        set length [expr {[dict exists $spare_chains $group] ? [dict get $spare_chains $group] : 0}]
        if {[clock_arrival ${group}_flop0/CLK] < $target - $tolerance && $length < $chain_limit} {
            insert_clock_buffer [list [$inst findITerm CLK]] "clock_buffer_${group}_$length" BUFx2_ASAP7_75t_L
            dict set spare_chains $group [incr length]
            incr growing
        }
    }
    if {!$growing} break
}
estimate_parasitics -placement
puts [format "Spare clock gates: %d of %d with chain buffers (%d buffers)" [dict size $spare_chains] $spare_gates \
    [tcl::mathop::+ 0 {*}[dict values $spare_chains]]]
dict for {group length} $spare_chains {
    puts [format "Spare %s: %d chain buffers, flop clock latency %.1f ps" $group $length [clock_arrival ${group}_flop0/CLK]]
}

dfm_apply_padding
detailed_placement
dfm_trunk_layers

estimate_parasitics -placement
report_stage tree

# Scan chains by clock leaf
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
estimate_parasitics -placement

# Repair: setup at the slow corner, hold at the fast corner
# The margins cover the change from placement estimates to routed wires: R05 lost 52 ps of setup
# from here to global routing.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 15 -verbose
dfm_apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply connections of the new cells
global_connect
require_supply_pins

estimate_parasitics -placement
report_stage cts
write_db $::env(FLOW_DIR)/4_cts.odb
