# Functional mode of kalonji_btb, in ps and fF

# Speed grade
# One layout serves both grades. The flow closes the 850 MHz grade, and each sign-off
# configuration names its grade in SPEED_GRADE. The port budgets keep their share of the period.
if {![info exists ::env(SPEED_GRADE)]} {
    error "func.sdc: set SPEED_GRADE to 800 or 850"
}
switch -- $::env(SPEED_GRADE) {
    800 {
        set clock_period 1250
        set redirect_budget 600
        set ready_budget 600
        set update_budget 650
        set prediction_budget 450
        set control_budget 650
    }
    850 {
        set clock_period 1176
        set redirect_budget 565
        set ready_budget 565
        set update_budget 612
        set prediction_budget 425
        set control_budget 612
    }
    default {
        error "func.sdc: unknown speed grade $::env(SPEED_GRADE)"
    }
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# The flow sets ::scan_enable_free so that hold repair also sees the shift paths, which share every flop.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Flow only: scan_en is held by case analysis in both sign-off modes, so its fanout to every flop
    # and clock gate is never a setup path there, and the functional budget must not size its tree.
    set_false_path -setup -from [get_ports scan_en]

    # Flow only: the spare clock gates have their enable tied high, and this OpenSTA then drops the
    # rising edge through the gate (the tied enable makes a falling arc's condition true, which
    # disables the unconditional rising arc). A rising case on the enable keeps the condition open,
    # so the flow times the spare flops and repairs hold on their scan links as sign-off sees them.
    set spare_enables [get_pins -quiet spare_*_icg0/ENA]
    if {[llength $spare_enables]} {
        suppress_message STA 1521
        set_case_analysis rising $spare_enables
    }
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the standard cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Prediction to fetch
set prediction_outputs [get_ports {pred_valid pred_seq[*] pred_addr[*] pred_taken pred_offset[*] pred_target[*] pred_override pred_meta[*]}]
set_output_delay {*}$outside -max $prediction_budget $prediction_outputs
set_output_delay {*}$outside -min 0 $prediction_outputs
set_input_delay {*}$outside -max $ready_budget [get_ports pred_ready]
set_input_delay {*}$outside -min 50 [get_ports pred_ready]

# Redirect from the branch unit
set redirect_inputs [get_ports {redirect_valid redirect_addr[*]}]
set_input_delay {*}$outside -max $redirect_budget $redirect_inputs
set_input_delay {*}$outside -min 50 $redirect_inputs

# Update and configuration from completion
set update_inputs [get_ports {upd_valid upd_op[*] upd_addr[*] upd_taken upd_type[*] upd_target[*] upd_meta[*]}]
set_input_delay {*}$outside -max $update_budget $update_inputs
set_input_delay {*}$outside -min 50 $update_inputs
set_output_delay {*}$outside -max $update_budget [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 50 $control_inputs
set_output_delay {*}$outside -max $control_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Flow only: shift mode gives the tester a minimum input delay of 0 on every port, so hold is also
# repaired against that. scan_en is held by case analysis in both modes and keeps its 50 ps.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay {*}$outside -min 0 [get_ports {pred_ready rst_n scan_in[*]}]
    set_input_delay {*}$outside -min 0 $redirect_inputs
    set_input_delay {*}$outside -min 0 $update_inputs
}
