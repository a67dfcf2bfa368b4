# deliberate bad input: the top's clock leaves of the register port's read data registers become the weakest
# delay cell, so that functional port registers of the top arrive outside the window
s/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_leaf_\(52\|54\|57\|58\|63\|64\|78\)_clk (/ HB1xp67_ASAP7_75t_L clkbuf_leaf_\1_clk (/
