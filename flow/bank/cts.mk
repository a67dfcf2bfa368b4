export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl

# hold inside a block reads 4 to 6 ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 2

# setup is repaired to the margin that the bank keeps at sign-off
export SETUP_SLACK_MARGIN = 15

# the chain is ordered again after the tree, latest clock first, in bins of this width (ps)
export COMMON_FLOW_DIR = $(COMMON_FLOW)
export SCAN_ARRIVAL_BIN = 3

# RAM clock pins ahead of the registers' median arrival (ps, at the slow corner)
export BANK_FLOW_DIR = $(BANK_FLOW)
export RAM_CLOCK_LEAD = 50
# the slowest edge at a RAM clock buffer's input that a tap may give (ps, slow corner)
export RAM_CLOCK_SLEW = 120
export RAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
