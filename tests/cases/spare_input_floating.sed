# deliberate bad input: one input of a south strip spare taken off its group's tie net, for the spare check
/^ *- spare_south_drain_lo /,/;$/s/( spare_south_drain_nand2_1 B ) \{0,1\}//
