# deliberate bad input, with the configuration that leaves scan_out out of the inserted ports: the clock leaf of
# the gated ingress FIFO entry that ends top chain 17 becomes the weakest delay cell, so that the chain's last
# register arrives outside the window while no functional port register moves
s/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_leaf_2_g_port_2__u_ingress_fifo__0858_ (/ HB1xp67_ASAP7_75t_L clkbuf_leaf_2_g_port_2__u_ingress_fifo__0858_ (/
