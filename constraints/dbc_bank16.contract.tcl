# Times in ps from the bank's mean register clock, capacitances in fF. The latest time of an output is its
# set_output_delay -max, the earliest its -min. Pin capacitances and output transitions are upper bounds read
# from release 2.0's bank views at the loads of the bank's port constraints. An output's load is the most that
# the bank is built to drive (the routed top's largest, measured by make bank16-port-loads).

# clock insertion
# mean of the registers' clock arrivals, midway between early and late, less the clk pin's, RAMs and clock
# gates left out. It follows the slew at the bank's clock pin: with the tree's own drivers the sixteen banks of
# one routed top spread over 21 ps, so the top drives each bank pin with a BUFx16f of its own beside it
# (flow/top/pre_cts.tcl). The values were set on a layout whose drivers were upsized after the tree (138.3 to
# 141.0 ps at SS, 85.3 to 87.6 ps at FF), and the banks of the final layout give 136.2 to 136.6 and 83.6 to
# 83.8 ps. Two bank builds of release 2.0 moved 3.3 ps apart.
set insertion_ss 139.5
set insertion_ff 86.2
set insertion_tolerance 4.0
set clock_ports {clk}
set clock_capacitance 8.9

# request from the crossbar
set request_control_ports {req_valid req_command}
set request_control_latest 475
set request_control_earliest 45
set request_control_capacitance 2.8
set request_data_ports {req_op* req_malformed req_port* req_queue* req_peer* req_domain* req_function* req_key* req_pidx*}
set request_data_latest 615
set request_data_earliest 50
set request_data_capacitance 0.78
set request_qlocal_ports {req_qlocal*}
set request_qlocal_latest 595
set request_qlocal_earliest 55
set request_qlocal_capacitance 0.73
set ready_ports {req_ready}
set ready_latest 510
set ready_earliest 5
set ready_transition_ss 54
set ready_transition_ff 32
set ready_load 47

# verdict and command status
set verdict_ports {vrd_valid vrd_port* vrd_data*}
set verdict_latest 520
set verdict_earliest -10
set verdict_transition_ss 136
set verdict_transition_ff 69
set verdict_load 37
set command_ports {cmd_done cmd_status*}
set command_latest 475
set command_earliest 5
set command_transition_ss 121
set command_transition_ff 63
set command_load 32

# drain
# drn_valid ends at the enable of the top's drain clock gate, whose setup the data bits do not see
set drain_data_ports {drn_data*}
set drain_data_latest 255
set drain_data_earliest -70
set drain_data_transition_ss 260
set drain_data_transition_ff 175
set drain_data_load 32
set drain_valid_ports {drn_valid}
set drain_valid_latest 330
set drain_valid_earliest -70
set drain_valid_transition_ss 124
set drain_valid_transition_ff 68
set drain_valid_load 32
set drain_ready_ports {drn_ready}
set drain_ready_latest 230
set drain_ready_earliest 5
set drain_ready_capacitance 10.3

# reset and init
set reset_ports {rst_n}
set reset_latest 480
set reset_earliest 45
set reset_capacitance 9.7
set init_ports {init_done}
set init_latest 490
set init_earliest -35
set init_transition_ss 104
set init_transition_ff 53
set init_load 28

# scan
set scan_enable_ports {scan_en}
set scan_enable_latest 300
set scan_enable_earliest 0
set scan_enable_capacitance 1.9
set scan_in_ports {scan_in}
set scan_in_latest 400
set scan_in_earliest -20
set scan_in_capacitance 1.3
set scan_out_ports {scan_out}
set scan_out_latest 535
set scan_out_earliest -20
set scan_out_transition_ss 79
set scan_out_transition_ff 40
set scan_out_load 21
