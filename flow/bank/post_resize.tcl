# setup repair ahead of the tree, which the stock place stage leaves out
repair_timing_helper -setup
