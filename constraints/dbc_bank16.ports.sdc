# drivers and loads that the derivative's routed top presents at its worst bank (flow/bank16/port_loads.tcl)
if {![info exists views_without_driver]} {
    set_driving_cell -lib_cell OR5x1_ASAP7_75t_SL -pin Y [get_ports {req_valid req_command}]
    set_driving_cell -lib_cell AO221x1_ASAP7_75t_L -pin Y [get_ports {req_op* req_malformed req_port* req_queue* req_qlocal* req_peer* req_domain* req_function* req_key* req_pidx*}]
    set_driving_cell -lib_cell INVx1_ASAP7_75t_L -pin Y [get_ports drn_ready]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n scan_in scan_en}]
    # the top drives clk with a BUFx10 or stronger in all but one of its builds, and the port table takes
    # drivers up to drive 8
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 47 [get_ports req_ready]
set_load 37 [get_ports {vrd_valid vrd_port* vrd_data*}]
set_load 32 [get_ports {cmd_done cmd_status*}]
set_load 32 [get_ports {drn_valid drn_data*}]
set_load 28 [get_ports init_done]
set_load 21 [get_ports scan_out]
