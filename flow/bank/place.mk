export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(BANK_FLOW)/post_resize.tcl
