# deliberate bad input: a spare register of the state loop moved to the west end of its row, for the spare check
/^ *- spare_state_loop_reg_1 /s/( [0-9]* \([0-9]*\) )/( 432 \1 )/
