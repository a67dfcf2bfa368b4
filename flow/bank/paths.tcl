# the cycle-5 forwarding loop: registered selects and forwarded words, through the merge, to the write register and the RAM
set loop_starts [get_cells {u_state.hit1* u_state.hit2* u_state.wr_d1_word* u_state.wr_d2_word* u_state.read_word_registered*}]
report_checks -path_delay max -corner slow -from $loop_starts -to [get_cells u_state.wr_d1_word*] -fields {fanout slew}
report_checks -path_delay max -corner slow -from $loop_starts -to [get_pins -hierarchical */wdata_in*] -format end
