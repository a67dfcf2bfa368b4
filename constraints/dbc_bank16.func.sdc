# budgets of the derivative's banks, from the arrivals that the derivative's tops built on this bank's views
# presented at its worst bank (run record "Derivative bank in its own shape")
set request_control_input 475
set request_control_input_min 45
set request_data_input 615
set request_data_input_min 50
set request_qlocal_input 595
set request_qlocal_input_min 55
set drain_ready_input 230
set drain_ready_input_min 5
set reset_input 480
set reset_input_min 45
set scan_input 400
set scan_input_min -20
set scan_enable_input 300
set ready_output 510
set ready_output_min 5
set verdict_output 520
set verdict_output_min -10
set command_output 475
set command_output_min 5
set drain_output 255
set drain_valid_output 330
set drain_output_min -70
set init_output 490
set init_output_min -35
set scan_output 535
set scan_output_min -20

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

# the RAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port electrical
source [file join [file dirname [info script]] dbc_bank16.ports.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# request from the crossbar
set request_control [get_ports {req_valid req_command}]
set_input_delay {*}$outside -max $request_control_input $request_control
set_input_delay {*}$outside -min $request_control_input_min $request_control
set request_data [get_ports {req_op* req_malformed req_port* req_queue* req_peer* req_domain* req_function* req_key* req_pidx*}]
set_input_delay {*}$outside -max $request_data_input $request_data
set_input_delay {*}$outside -min $request_data_input_min $request_data
set_input_delay {*}$outside -max $request_qlocal_input [get_ports req_qlocal*]
set_input_delay {*}$outside -min $request_qlocal_input_min [get_ports req_qlocal*]
set_output_delay {*}$outside -max $ready_output [get_ports req_ready]
set_output_delay {*}$outside -min $ready_output_min [get_ports req_ready]

# verdict and command status
set verdict_ports [get_ports {vrd_valid vrd_port* vrd_data*}]
set_output_delay {*}$outside -max $verdict_output $verdict_ports
set_output_delay {*}$outside -min $verdict_output_min $verdict_ports
set command_ports [get_ports {cmd_done cmd_status*}]
set_output_delay {*}$outside -max $command_output $command_ports
set_output_delay {*}$outside -min $command_output_min $command_ports

# drain
# drn_valid ends in the top at the enable of its drain stage's clock gate, whose setup of about 87 ps the data
# bits do not see, so it has a budget of its own
set drain_ports [get_ports {drn_valid drn_data*}]
set_output_delay {*}$outside -max $drain_output [get_ports drn_data*]
set_output_delay {*}$outside -max $drain_valid_output [get_ports drn_valid]
set_output_delay {*}$outside -min $drain_output_min $drain_ports
set_input_delay {*}$outside -max $drain_ready_input [get_ports drn_ready]
set_input_delay {*}$outside -min $drain_ready_input_min [get_ports drn_ready]

# reset and init
set_input_delay {*}$outside -max $reset_input [get_ports rst_n]
set_input_delay {*}$outside -min $reset_input_min [get_ports rst_n]
set_output_delay {*}$outside -max $init_output [get_ports init_done]
set_output_delay {*}$outside -min $init_output_min [get_ports init_done]

# scan
set_input_delay {*}$outside -max $scan_enable_input [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_input [get_ports scan_in]
set_input_delay {*}$outside -min $scan_input_min [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output [get_ports scan_out]
set_output_delay {*}$outside -min $scan_output_min [get_ports scan_out]
