# grant and pop: fifo head state through the bank arbiters back to the fifo pointers, and out to the bank inputs
set heads [get_cells -quiet {g_port*.u_ingress_fifo.read_select_q* g_port*.u_ingress_fifo.entry_valid_q* g_port*.u_ingress_fifo.request_select_q*}]
set arbiters [get_cells -quiet u_request_xbar.g_bank*.u_arbiter.*_q*]
report_checks -path_delay max -corner slow -from $heads -to [concat $heads $arbiters] -fields {fanout slew}
report_checks -path_delay max -corner slow -from $heads -to [get_pins -quiet g_bank*.u_bank/req_*] -format end

# receive bus: pin to stage and stage to pin, with wire lengths shown by capacitance and slew
report_checks -path_delay max -corner slow -from [get_ports {rx_in_valid rx_in_data*}] -fields {fanout cap slew}
report_checks -path_delay max -corner slow -to [get_ports {rx_out_valid rx_out_data*}] -fields {fanout cap slew}

# reset pin to the ingress ready and register acknowledge registers, in one cycle
report_checks -path_delay max -corner slow -from [get_ports rst_n] -group_path_count 6 -fields {fanout cap slew}
