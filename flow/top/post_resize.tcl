# setup repair on the placement, so that the tree starts from a met or nearly met design
repair_timing_helper -setup
