# port budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the chain again, in the order of the built tree's arrivals
source [file join $::env(COMMON_FLOW_DIR) scan_stitch.tcl]
restitch_chain scan_in scan_out $::env(SCAN_ARRIVAL_BIN) $::env(SCAN_END_WINDOW)
estimate_parasitics -placement

# the RAMs ahead of their registers
source [file join $::env(BANK_FLOW_DIR) ram_clocks.tcl]

repair_timing_helper -setup

# Hold repair may use the kit's delay cells, barred elsewhere: a delay cell gives 1.6 to 2.2 times a buffer's
# delay for the same area at under half its power (run record "Hold buffers").
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

detailed_placement
check_placement -verbose
