# deliberate bad input: the bank's clock root buffer becomes a delay cell
s/^ BUFx12f_ASAP7_75t_L clkbuf_0_clk (/ HB1xp67_ASAP7_75t_L clkbuf_0_clk (/
