# deliberate bad input: the clock leaf named LEAF becomes the weakest delay cell, so that the functional port
# registers that it clocks arrive outside the window; the check's recipe puts the leaf's name in place of LEAF
s/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* LEAF (/ HB1xp67_ASAP7_75t_L LEAF (/
