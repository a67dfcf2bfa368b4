BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(BANK_FLOW)/../common)
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME = dbc_bank
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/dbc_bank/dbc_bank.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbc_bank.func.sdc
export BANK_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# cells
# synthesis maps to LVT alone. SLVT is loaded so that timing repair can swap single cells on late paths,
# and the share of SLVT cells is counted after each stage against the limit of 25%.
export ASAP7_USE_VT = LVT SLVT
include $(COMMON_FLOW)/cells.mk

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

include $(BANK_FLOW)/floorplan.mk
include $(BANK_FLOW)/place.mk
include $(BANK_FLOW)/cts.mk
