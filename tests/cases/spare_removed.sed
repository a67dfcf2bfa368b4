# deliberate bad input: the drain group's buffer removed from the final layout as a repair might, for the spare check
/^ *- spare_drain_buf_0 /d
s/( spare_drain_buf_0 A ) \{0,1\}//
