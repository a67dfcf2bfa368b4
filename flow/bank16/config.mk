BANK16_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BANK16_FLOW)/../bank/config.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/dbc_bank16/dbc_bank.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbc_bank16.func.sdc

# outline
# 480 sites by 560 rows, eight to a row of the derivative's top. Every edge falls on the site, row and M4/M5
# track grids.
export DIE_AREA = 0 0 25.92 151.2
export CORE_AREA = 0.432 0.54 25.488 150.66

# RAM stack
# the rows under the state RAM hold the request stage below the request pins, the drain, verdict and command
# registers below theirs, and the port buffers
export MACRO_PLACEMENT_TCL = $(BANK16_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BANK16_FLOW)/regions.tcl
export SOUTH_STRIP_ROWS = 40

# supply
# The supply pins are M6 straps across the bank, VSS and VDD in turn every 5.4 um, as wide as M6 allows, and
# centred 2.7 um above the foot as the top drew them over release 2.0's banks. The top joins its M7 mesh to
# them, so that the current crosses the boundary where both levels' drop checks take it. The bank is 28 pitches
# high, so the set is symmetric about its mid-height and lands on the same tracks in the mirrored south row.
export BANK_SUPPLY_PIN_LAYER = M6
export BANK_M6_STRAP_WIDTH = 0.544
export BANK_M6_STRAP_PITCH = 10.8
export BANK_M6_STRAP_CENTRE = 2.7

# placement
export POST_GLOBAL_PLACE_TCL = $(BANK16_FLOW)/post_global_place.tcl

# clock tree
export POST_CTS_TCL = $(BANK16_FLOW)/post_cts.tcl
export REQUEST_CLOCK_GATE = u_stage3_gate.u_cell
# ps after the registers' median at the slow corner, with placement parasitics
export REQUEST_CLOCK_LAG = 12
export REQUEST_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
