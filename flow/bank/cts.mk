export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
