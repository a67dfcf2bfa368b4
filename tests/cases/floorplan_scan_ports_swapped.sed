# deliberate bad input: the pins scan_in[0] and scan_in[1] of the placed top swapped, so that chain 0 enters
# bank 1 and chain 1 enters bank 0, for the floorplan check's chain order
s/^\( *- scan_in\[0\] + NET scan_in\)\[0\] /\1[1] /
t
s/^\( *- scan_in\[1\] + NET scan_in\)\[1\] /\1[0] /
