export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
# spare groups: every standard cell within SPARE_DISTANCE of a group (um, Manhattan). The insertion covers to
# SPARE_COVER_DISTANCE, so that cells of the tree and of repair, and legalisation, later stay within the rule.
export SPARE_DISTANCE = 25
export SPARE_COVER_DISTANCE = 22
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(BANK_FLOW)/post_resize.tcl
