# budgets of the derivative's banks, the contract that the derivative's top is built against
source [file join [file dirname [info script]] dbc_bank16.contract.tcl]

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
foreach group {request_control request_data request_qlocal} {
    set_input_delay {*}$outside -max [set ${group}_latest] [get_ports [set ${group}_ports]]
    set_input_delay {*}$outside -min [set ${group}_earliest] [get_ports [set ${group}_ports]]
}
set_output_delay {*}$outside -max $ready_latest [get_ports $ready_ports]
set_output_delay {*}$outside -min $ready_earliest [get_ports $ready_ports]

# verdict, command status and drain
foreach group {verdict command drain_data drain_valid} {
    set_output_delay {*}$outside -max [set ${group}_latest] [get_ports [set ${group}_ports]]
    set_output_delay {*}$outside -min [set ${group}_earliest] [get_ports [set ${group}_ports]]
}
set_input_delay {*}$outside -max $drain_ready_latest [get_ports $drain_ready_ports]
set_input_delay {*}$outside -min $drain_ready_earliest [get_ports $drain_ready_ports]

# reset, init and scan
foreach group {reset scan_enable scan_in} {
    set_input_delay {*}$outside -max [set ${group}_latest] [get_ports [set ${group}_ports]]
    set_input_delay {*}$outside -min [set ${group}_earliest] [get_ports [set ${group}_ports]]
}
foreach group {init scan_out} {
    set_output_delay {*}$outside -max [set ${group}_latest] [get_ports [set ${group}_ports]]
    set_output_delay {*}$outside -min [set ${group}_earliest] [get_ports [set ${group}_ports]]
}
