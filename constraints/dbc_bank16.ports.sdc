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
foreach group {ready verdict command drain_data drain_valid init scan_out} {
    set_load [set ${group}_load] [get_ports [set ${group}_ports]]
}
