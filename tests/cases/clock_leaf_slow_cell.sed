# deliberate bad input: the top's clock leaf of the register port's read data registers becomes the weakest delay
# cell, so that functional port registers of the top arrive outside the window
s/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_leaf_94_clk (/ HB1xp67_ASAP7_75t_L clkbuf_leaf_94_clk (/
