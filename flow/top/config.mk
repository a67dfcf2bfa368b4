TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
export TOP_FLOW

export DESIGN_NAME = inkberry_dbc
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/inkberry_dbc/inkberry_dbc.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/inkberry_dbc.func.sdc
export TOP_SDC = $(SDC_FILE)
# SCAN_ENABLE_FREE stays unset, so scan_en is held at 0 through placement and setup repair: timed at 709 ps
# its 6,000 loads gave thousands of misses that the functional mode never has, and repair spent itself on
# them. The clock tree hook frees it for hold repair.

# cells
# LVT first, so flip-flops, the tree and filler stay LVT; repair may swap critical cells to SLVT
export ASAP7_USE_VT = LVT SLVT
include $(COMMON_FLOW)/cells.mk
# HB3xp67 and HB4xp67 are freed here for hold repair: HB4xp67 gives 33 to 38 ps at FF for the leakage of half a
# BUFx2, where repair strung up to four BUFx2 and BUFx4. HB1xp67 and HB2xp67 stay out with every other cell with
# "xp" in its name, because the smallest of them took the place of BUFx2 in every kind of buffering.
override export DONT_USE_CELLS := $(filter-out *xp*_ASAP7*,$(DONT_USE_CELLS)) \
    $(foreach prefix,A HA HB1 HB2 I M N O X,$(prefix)*xp*_ASAP7*)
# Until the tree is built the two are kept out again, so that placement and the tree come out as they did
# without them: placement's own repairs took them up and moved cells enough to change the tree.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/no_delay_cells.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/no_delay_cells.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/no_delay_cells.tcl

# banks
export BANK_MASTER = dbc_bank
export BANK_LEF ?= $(PROJECT_ROOT)/build/views/dbc_bank/dbc_bank.lef
export BANK_LIB_SLOW ?= $(PROJECT_ROOT)/build/views/dbc_bank/dbc_bank_slow.lib
export BANK_LIB_FAST ?= $(PROJECT_ROOT)/build/views/dbc_bank/dbc_bank_fast.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# floorplan
# The outline is this one pair, fixed at RTL freeze. The strips, the spine and the bank places follow from it
# and from the bank's outline (geometry.tcl).
export DIE_WIDTH = 190.08
export DIE_HEIGHT = 304.02
export EDGE_MARGIN = 1.08
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(EDGE_MARGIN), $(DIE_HEIGHT) - $(EDGE_MARGIN) }')
export OUTLINE_UTILIZATION = 58
export OUTLINE_UTILIZATION_TOLERANCE = 3
export OUTLINE_ASPECT = 1.6
export STRIP_HEIGHT = 6.48
export BANK_HALO = 0.54
export MACRO_PLACE_HALO = $(BANK_HALO) $(BANK_HALO)
export CENTRE_DENSITY = 0.5
export PORT_BAND_ROWS = 6
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export PIN_LAYER_NORTH_SOUTH = M5
export PIN_LAYER_WEST_EAST = M6
# The receive bus runs on every fourth free M6 track over the outer part of each bank row, and its flip-flops
# stand in a channel between bank columns 2 and 3. 5.4 um leaves 81 sites of rows between the halos, room for
# two bits a row with a quarter left for the clock tree and repair.
export RX_PIN_PITCH_TRACKS = 4
export RECEIVE_CHANNEL_WIDTH = 5.4
export RX_ROW_SHARE = 0.75
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/banks.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# A VDD and a VSS strap on M7 every 5.4 um: at 10.8 um the rails at the spine centre dropped 3.25% in the
# flow's static estimate, against the top's share of 1.5%. The straps are 0.288 um wide, not 0.544, which gives
# the crossbar wires that climb over the banks a ninth more M7 tracks for 0.15% more drop.
export TOP_GRID_STRAP_PITCH = 5.4
export TOP_GRID_M7_WIDTH = 0.288
# M8 and M9 carry only power: the deck's widest strap (2.0 um) at its wide-metal spacing (1.0 um). The offset puts
# a VDD and a VSS strap on M8 over each strip.
export TOP_GRID_UPPER_WIDTH = 2.0
export TOP_GRID_UPPER_PITCH = 6.0
export TOP_GRID_UPPER_OFFSET = 1.5
# the chip's bumps for the flow's own drop estimate, which takes each bank's power from the bank's whole sign-off
# run (make check-drop)
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_FEED_STEP = 2

# placement
export PLACE_DENSITY = 0.62
# Routability inflation pushed spine logic out into the strips (paths that crossed a bank row twice);
# global routes showed the overflow to be local to the spine, so cells keep their size.
export GPL_ROUTABILITY_DRIVEN = 0
# The fences hold the netlist as it is during global placement: cells that its repair would add join no fence
# and were pushed out to the fence edges, which lengthened the pop path.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
# spare groups, as in the bank
export SPARE_DISTANCE = 25
export SPARE_COVER_DISTANCE = 23
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(TOP_FLOW)/post_resize.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
# The registers at the ports must stay within 30 ps of the mean arrival, so the tree is not allowed to spend
# skew on timing (the tree builder's options are given with the flow's command in tools/). The bank clock pins
# are balanced against the insertion delay that the bank's view gives.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
# Registers behind inputs whose least delay is 0 ps are clocked ahead of the mean, by this much at SS on the tree
# as built. On the routed top the receive stage led the mean by 19 to 28 ps at SS, where sign-off allows 35.45.
export EARLY_CLOCK_REGISTERS = u_rx_stage.* g_port*.u_ingress_port.push_doorbell*
export EARLY_CLOCK_LEAD = 24
# On the same endpoints at FF, sign-off read hold up to 5.2 ps below the flow's own final figure, and flat timing
# across both levels up to 7.9 ps, at the 47 ends that repair left under 11 ps (most of them receive inputs).
# Over every end within 30 ps the gap reached 11.0 ps, at the north strip's inputs, which keep 26 ps or more
# (run record "Top level, hold buffers"). The tree's hold repair and the eco keep 10 ps. The repair after global
# routing mends only ends that fail: given a margin, it pads every end near it by some ps more as well, which
# took 700 buffers there.
export TREE_HOLD_MARGIN = 10
export HOLD_SLACK_MARGIN = -1

# routing and final views
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl
export BANK_GDS ?= $(PROJECT_ROOT)/build/views/dbc_bank/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
