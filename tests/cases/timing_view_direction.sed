/pin("rst_n")/,/direction/s/direction : input;/direction : output;/
