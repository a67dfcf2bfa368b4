# deliberate bad input: the state RAM's read clock gate opens on the write enable, for the RAM gate check
/u_read_gate/,/);/s/\.enable(read_enable)/.enable(write_enable)/
