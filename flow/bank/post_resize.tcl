# setup repair ahead of the tree, which the stock place stage leaves out
repair_timing_helper -setup

# Spares go in once the placement's own repair has added its buffers, so that the cover groups reach them too.
# Put in right after global placement, they left repair buffers at the ends of the top's strips 33 um from a group.
source [file join [file dirname [info script]] spares.tcl]
