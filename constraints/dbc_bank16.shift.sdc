# budgets and loads of the contract
source [file join [file dirname [info script]] dbc_bank16.contract.tcl]

# clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
# shift mode is defined by scan_en high: every scan flip-flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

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

# every port
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]

# hold
# hold does not depend on the period, so every port keeps the contract's earliest time
foreach group {request_control request_data request_qlocal drain_ready reset scan_enable scan_in} {
    set_input_delay {*}$outside -min [set ${group}_earliest] [get_ports [set ${group}_ports]]
}
foreach group {ready verdict command drain_data drain_valid init scan_out} {
    set_output_delay {*}$outside -min [set ${group}_earliest] [get_ports [set ${group}_ports]]
}
