export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl

# No bank endpoint loses hold slack in flat timing across both levels (make hold-margin on release 1.0's
# layouts: worst loss 0.00 ps at FF in both modes), so the margin covers the difference between the flow's
# timing and sign-off's. The flow reads paths from input ports up to 5 ps more hopeful than sign-off, because
# it takes the budget's reference register at another arrival (run record "Bank flow gate on the ready
# output"): at 2 ps, sign-off found scan_in to the chain's first register 0.4 ps short at FF.
export HOLD_SLACK_MARGIN = 6

# delay cells that hold repair may use
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# setup is repaired to the margin that the bank keeps at sign-off
export SETUP_SLACK_MARGIN = 15

# the chain is ordered again after the tree, latest clock first, in bins of this width (ps)
export COMMON_FLOW_DIR = $(COMMON_FLOW)
export SCAN_ARRIVAL_BIN = 3
# The chain ends on the leaf group nearest scan_out among those within this much of the earliest arrival (ps), so
# that the output path to the pin is short. Only the link into that group captures up to this much later.
export SCAN_END_WINDOW = 10

# RAM clock pins ahead of the registers' median arrival (ps, at the slow corner)
export BANK_FLOW_DIR = $(BANK_FLOW)
export RAM_CLOCK_LEAD = 50
# the slowest edge at a RAM clock buffer's input that a tap may give (ps, slow corner)
export RAM_CLOCK_SLEW = 120
export RAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
