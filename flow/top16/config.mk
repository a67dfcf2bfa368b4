TOP16_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP16_FLOW)/../top/config.mk

# netlist and banks
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/inkberry_dbc16/inkberry_dbc.v
export BANK_LEF = $(PROJECT_ROOT)/build/views/dbc_bank16/dbc_bank.lef
# the layout times the banks with the views of their port contract
export BANK_LIB_SLOW = $(PROJECT_ROOT)/build/views/dbc_bank16_contract/dbc_bank_slow.lib
export BANK_LIB_FAST = $(PROJECT_ROOT)/build/views/dbc_bank16_contract/dbc_bank_fast.lib
export BANK_GDS = $(PROJECT_ROOT)/build/views/dbc_bank16/6_final.gds

# floorplan
# The outline is frozen from the first full pass (77,088.3 um2 of die): the first placements at 58%, widened to
# eight bank pitches and the receive channel.
export DIE_WIDTH = 219.456
export DIE_HEIGHT = 351.27
# each chain's scan pins under the column of its bank or slice, since bank 0's scan_out ran 340 um to the east end
export SCAN_PINS_BY_COLUMN = 1

# placement
# The easternmost top chain's slice holds only north strip registers east of its midpoint, and its chain ended
# at the north edge, 345 um from its scan_out pin (-60 ps after the tree).
export SCAN_TURN_AT_MEDIAN = 1
# Cover groups serve the farthest uncovered cell first. Densest first, they left groups for 4 to 54 cells at the
# strip ends, where the scan pins stand under the outer columns, and 48 groups made 3.10% of the placed cells.
export SPARE_COVER_OUTSIDE_IN = 1

# clock tree
# The early clock and the port budgets take the rising edge at every stage of the tree. On the placement with the
# outside-in spares the tree builder put inverters at its first two levels, and the port paths then missed by
# 296 ps, so the derivative's tree is built of buffers alone (tools/).
# the ready registers clocked through a buffer each, for the reset pin's path in one cycle
export LATE_CLOCK_REGISTERS = g_port*.u_ingress_port.ready_q*
export LATE_CLOCK_CELL = BUFx4f_ASAP7_75t_L
# the timing eco upsizes buffers whose loads see slews within 12% of the limit on its own extraction
export ECO_SLEW_MARGIN = 12
export ECO_SLEW_LIMIT = 320
export ECO_DRIVER_SIZES = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# every bank clock pin driven by a buffer of its own beside it, so that each bank sees the slew of its port contract
export BANK_CLOCK_DRIVER = BUFx16f_ASAP7_75t_L
# The routed 12-bank top added up to 7 ps to the lead, so 27 ps keeps the members inside the window of 35.45 ps.
export EARLY_CLOCK_MEAN_LIMIT = 27
