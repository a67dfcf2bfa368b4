s/^\(  \(PIN\|END\) rx_out_data\)\[0\]$/\1[swap]/
s/^\(  \(PIN\|END\) rx_out_data\)\[1\]$/\1[0]/
s/^\(  \(PIN\|END\) rx_out_data\)\[swap\]$/\1[1]/
