export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl

# hold inside a block reads 4 to 6 ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 15

# setup is repaired to the margin that the bank keeps at sign-off
export SETUP_SLACK_MARGIN = 15
