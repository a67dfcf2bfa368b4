set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] early_clock.tcl]

# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

unset_dont_use [get_lib_cells {*/HB3xp67_* */HB4xp67_*}]

# hold repair with scan_en free, so that the links of the chains get their hold padding too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) {*}[env_var_or_empty HOLD_REPAIR_OPTIONS] -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
