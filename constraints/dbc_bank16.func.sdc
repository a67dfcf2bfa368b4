source [file join [file dirname [info script]] dbc_bank.func.sdc]

# Budgets of the derivative's banks, where they differ from the released bank's. The response crossbar
# selects from 16 banks, so the verdict and the command status must leave earlier. The derivative's top
# delivers the reset, scan_in and req_qlocal sooner and samples req_ready and scan_out sooner, so those
# minimums are lower.
set request_qlocal_input_min 50
set reset_input_min 35
set scan_input_min -20
set ready_output_min 15
set verdict_output 490
set command_output 465
set scan_output_min 10

# request from the crossbar
set_input_delay {*}$outside -min $request_qlocal_input_min [get_ports req_qlocal*]
set_output_delay {*}$outside -min $ready_output_min [get_ports req_ready]

# verdict and command status
set_output_delay {*}$outside -max $verdict_output $verdict_ports
set_output_delay {*}$outside -max $command_output $command_ports

# reset
set_input_delay {*}$outside -min $reset_input_min [get_ports rst_n]

# scan
set_input_delay {*}$outside -min $scan_input_min [get_ports scan_in]
set_output_delay {*}$outside -min $scan_output_min [get_ports scan_out]
