# deliberate bad input: the bank's clock root becomes a delay cell, or the weakest inverter where the root inverts
s/^ BUF[A-Za-z0-9_]* clkbuf_0_clk (/ HB1xp67_ASAP7_75t_L clkbuf_0_clk (/
s/^ INVx[0-9]*_ASAP7_75t_[A-Z]* clkbuf_0_clk (/ INVxp33_ASAP7_75t_L clkbuf_0_clk (/
