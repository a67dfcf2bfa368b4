# deliberate bad input: one bank flip-flop gets its scan enable tied low, for the scan shift check
/stage3_domain\[0\]\$_DFF_P_/,/;/s/\.SE([^)]*)/.SE(1'b0)/
