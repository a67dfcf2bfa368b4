/^  PIN clk$/,/^  END clk$/s/LAYER M[0-9]* ;/LAYER M1 ;/
