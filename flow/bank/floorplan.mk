# 552 sites by 472 rows, so that both sides fall on the site, row and M4/M5 track grids. The width is two
# grid steps of 0.432 um under the 30.672 um of the first 12-bank layout, which leaves the top a receive
# channel of 5.4 um between bank columns 2 and 3.
export DIE_AREA = 0 0 29.808 127.44
export CORE_AREA = 0.432 0.54 29.376 126.9

export FOOTPRINT_TCL = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# RAMs and their halos
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BANK_FLOW)/regions.tcl
export MACRO_PLACE_HALO = 0.648 0.54
export MACRO_ROWS_HALO_X = 0.648
export MACRO_ROWS_HALO_Y = 0.54

export TAPCELL_TCL = $(BANK_FLOW)/tap.tcl
export PDN_TCL = $(BANK_FLOW)/grid.tcl
export BANK_SUPPLY_PIN_LAYER ?= M5
