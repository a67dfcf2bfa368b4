# port budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
