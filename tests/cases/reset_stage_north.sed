# deliberate bad input: the spine's own reset stage C leaves the spine for the north strip, for the floorplan check
/^ *- u_reset_pipe\.spine_q\$_DFF_P_ /s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 299160 )/
