# deliberate bad input: a spare register of the north strip moved from its tie net to the clock, outside every
# chain, for the floorplan check's scan chains
/^ *- spare_north_ingress_lo /,/;$/s/( spare_north_ingress_reg_0 CLK ) \{0,1\}//
s/^\( *- clk ( PIN clk )\)/\1 ( spare_north_ingress_reg_0 CLK )/
