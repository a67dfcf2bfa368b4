# deliberate bad input: the key RAM's clock gate is tied open, for the RAM gate check
/u_gate/,/);/s/\.enable(enable)/.enable(1'b1)/
