# clock
create_clock -name core_clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
# the functional mode holds scan_en low by definition: it only rises while the tester shifts the chains.
# the layout flow sets SCAN_ENABLE_FREE to time the chains at this clock too, so that they get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ingress, north
set ingress_inputs [get_ports {ing_valid* ing_data*}]
set_input_delay {*}$outside -max 285 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 285 [get_ports ing_ready*]
set_output_delay {*}$outside -min 0 [get_ports ing_ready*]

# verdicts, north
set verdict_outputs [get_ports {vrd_valid* vrd_data*}]
set_output_delay {*}$outside -max 285 $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs

# scheduler egress, south
set_input_delay {*}$outside -max 355 [get_ports egr_ready]
set_input_delay {*}$outside -min 0 [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data*}]
set_output_delay {*}$outside -max 355 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# register port, south
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 250 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -max 250 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# receive bus, west in and east out
set receive_inputs [get_ports {rx_in_valid rx_in_data*}]
set_input_delay {*}$outside -max 390 $receive_inputs
set_input_delay {*}$outside -min 0 $receive_inputs
set receive_outputs [get_ports {rx_out_valid rx_out_data*}]
set_output_delay {*}$outside -max 390 $receive_outputs
set_output_delay {*}$outside -min 0 $receive_outputs

# reset and scan, south
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 390 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 390 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan inputs in the functional mode
# scan_en is held at 0 here by case analysis, so every scan flip-flop loads D and scan_in is never captured. The
# kit's SI setup check has no condition on SE, and without this exception scan_in would be held to the functional
# input budget on its way into the banks. The shift mode times these paths at its own period, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
