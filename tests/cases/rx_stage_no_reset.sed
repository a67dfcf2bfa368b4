# deliberate bad input: the receive stage loses its reset, for the four-state reset check
s/rx_out_valid <= rst_n \& rx_in_valid;/rx_out_valid <= rx_in_valid;/
