set check "CONTRACT VIEW PROOF"
proc fail {reason} {
    puts "$::check FAIL: $reason"
    exit 1
}
foreach name {PROOF_LIBS PROOF_VIEW PROOF_CONTRACT PROOF_CORNER PROOF_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(PROOF_LIBS) $::env(PROOF_VIEW) $::env(PROOF_CONTRACT)] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
source $::env(PROOF_CONTRACT)
set insertion [set insertion_$::env(PROOF_CORNER)]
set tolerance $insertion_tolerance
set period 709
set setup_uncertainty 21
set hold_uncertainty 8

# one launch and one capture register around a bank, on a clock buffer of their own
file mkdir $::env(PROOF_WORK)
set netlist [file join $::env(PROOF_WORK) contract_proof.v]
set channel [open $netlist w]
puts $channel {module contract_proof(clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_bank, clk_registers, launch, launch_buffered, done, unused;
  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_registers));
  BUFx2_ASAP7_75t_L clock_bank (.A(clk_registers), .Y(clk_bank));
  DFFHQNx1_ASAP7_75t_L launch_register (.CLK(clk_registers), .D(d), .QN(launch));
  BUFx2_ASAP7_75t_L launch_buffer (.A(launch), .Y(launch_buffered));
  dbc_bank u_bank (.clk(clk_bank), .req_valid(launch_buffered), .cmd_done(done));
  DFFHQNx1_ASAP7_75t_L capture_register (.CLK(clk_registers), .D(done), .QN(q));
endmodule}
close $channel

foreach lib $::env(PROOF_LIBS) {
    read_liberty $lib
}
read_liberty $::env(PROOF_VIEW)
read_verilog $netlist
link_design contract_proof

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
set_load 5 [get_nets {launch_buffered done}]

# The method counts no common path credit, so the proof turns it off. The flow keeps it, and its check at a
# bank pin is then looser than the method by the credit.
set sta_crpr_enabled 0

proc value {pin property} {
    set result [get_property [get_pins $pin] $property]
    if {$result eq "" || $result eq "INF" || $result eq "-INF"} {
        fail "$pin has no $property"
    }
    return $result
}

set clock_early [value u_bank/clk arrival_min_rise]
set clock_late [value u_bank/clk arrival_max_rise]
set failures 0
proc expect {label got wanted} {
    set line [format "%-44s %9.3f %9.3f" $label $got $wanted]
    if {abs($got - $wanted) > 0.01} {
        puts "$line  differs"
        incr ::failures
    } else {
        puts $line
    }
}
puts [format "%-44s %9s %9s" "" timer contract]

# input: the method's latest and earliest times against the slacks at the pin
set data_late [expr {max([value u_bank/req_valid arrival_max_rise], [value u_bank/req_valid arrival_max_fall])}]
set data_early [expr {min([value u_bank/req_valid arrival_min_rise], [value u_bank/req_valid arrival_min_fall])}]
set latest [expr {$data_late - $clock_early - ($insertion - $tolerance)}]
set earliest [expr {$data_early - $clock_late - ($insertion + $tolerance)}]
expect "req_valid setup slack, latest margin" [value u_bank/req_valid slack_max] [expr {$request_control_latest - $latest}]
expect "req_valid hold slack, earliest margin" [value u_bank/req_valid slack_min] [expr {$earliest - $request_control_earliest}]

# output: arrivals at the pin from the two arcs, and the capture register's slacks
set late [expr {$insertion + $tolerance + $period - $setup_uncertainty - $command_latest}]
set early [expr {$insertion - $tolerance + $hold_uncertainty - $command_earliest}]
expect "cmd_done late arrival" [value u_bank/cmd_done arrival_max_rise] [expr {$clock_late + $late}]
expect "cmd_done early arrival" [value u_bank/cmd_done arrival_min_rise] [expr {$clock_early + $early}]
set setup_required [expr {[value u_bank/cmd_done arrival_max_rise] + [value u_bank/cmd_done slack_max]}]
set hold_required [expr {[value u_bank/cmd_done arrival_min_rise] - [value u_bank/cmd_done slack_min]}]
set latest [expr {$insertion + $tolerance + $period - $setup_uncertainty - ($setup_required - $clock_late)}]
set earliest [expr {$insertion - $tolerance + $hold_uncertainty - ($hold_required - $clock_early)}]
expect "cmd_done setup slack, latest margin" [value u_bank/cmd_done slack_max] [expr {$command_latest - $latest}]
expect "cmd_done hold slack, earliest margin" [value u_bank/cmd_done slack_min] [expr {$earliest - $command_earliest}]

if {$failures} {
    fail "$failures values differ"
}
puts "$check PASS: $::env(PROOF_CORNER)"
