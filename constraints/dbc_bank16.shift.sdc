source [file join [file dirname [info script]] dbc_bank.shift.sdc]

# hold
# the minimums of the derivative's functional mode, where they differ from the released bank's
set_input_delay {*}$outside -min 50 [get_ports req_qlocal*]
set_input_delay {*}$outside -min 35 [get_ports rst_n]
set_input_delay {*}$outside -min -20 [get_ports scan_in]
set_output_delay {*}$outside -min 15 [get_ports req_ready]
set_output_delay {*}$outside -min 10 [get_ports scan_out]
