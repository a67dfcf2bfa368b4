# deliberate bad input: the bank's clock root buffer becomes a delay cell
s/^ BUF[A-Za-z0-9_]* clkbuf_0_clk (/ HB1xp67_ASAP7_75t_L clkbuf_0_clk (/
