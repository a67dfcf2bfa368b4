# setup repair on the placement, so that the tree starts from a met or nearly met design
repair_timing_helper -setup

# Spares go in once the placement's own repair has added its buffers, so that the cover groups reach them too.
# Put in right after global placement, they left repair buffers at the ends of the strips 33 um from a group.
source [file join [file dirname [info script]] spares.tcl]
