# Power grid of kalonji_btb: rails, straps to M9, SRAM straps

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Spare gates and ties held from here on
# Tie repair, timing repair, the threshold swaps and the ECO stage must leave them as placed. The
# spare flops and clock gates stay free, since scan stitching and the clock tree rewire them, and the
# padding fillers need no hold.
source $::env(FLOW_SCRIPTS)/spare_grid.tcl
set held 0
foreach inst [$block getInsts] {
    set kind [spare_kind [$inst getName]]
    if {$kind eq "" || $kind in {flop icg pad}} continue
    $inst setDoNotTouch 1
    incr held
    if {$kind in {tiehi tielo}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
puts "Spare cells held: $held"

# Standard cell grid
# The keep-out and the M7 corridor are routing obstructions, which the straps avoid.
define_pdn_grid -name core -voltage_domains Core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 and V8 arrays break the deck's cut spacing, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the M4 supply pins
# Its halo, inside which the core grid's straps end, is 1.5 um against the 2 um placement halo,
# so that the core straps reach the rail on the edge of the rows beside each SRAM. With 2 um
# they ended a rail short, and that rail was fed only along M1 and M2: two clock buffers there
# read 5.3% of static drop on VSS at sign-off (R23a, limit 3%).
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo {1.5 1.5 1.5 1.5} -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Supply connections
require_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(FLOW_DIR)/reports/grid_$net.rpt
}

write_db $::env(FLOW_DIR)/2_pdn.odb
