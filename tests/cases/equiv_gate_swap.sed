# deliberate bad input: the first XOR2 of the netlist becomes an XNOR2, for the equivalence check
0,/XOR2x2_ASAP7_75t_L /s//XNOR2x2_ASAP7_75t_L /
