set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] early_clock.tcl]

# The ready registers take the reset pin in the cycle it arrives, over the die from the south edge, and the tree
# clocked them 36 ps ahead of the mean. Each takes its clock through a buffer of its own beside it, which lets
# the pin's path close and moves the registers towards the mean; their own paths out have over 160 ps to spare.
# insert_clock_buffer comes from pre_cts.tcl, sourced earlier in this stage.
if {[info exists ::env(LATE_CLOCK_REGISTERS)] && $::env(LATE_CLOCK_REGISTERS) ne ""} {
  set block [ord::get_db_block]
  set late_master [[ord::get_db] findMaster $::env(LATE_CLOCK_CELL)]
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(LATE_CLOCK_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched || ![is_register $inst]} {
      continue
    }
    set name "late_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    insert_clock_buffer [$inst findITerm CLK] $late_master $name {*}[$inst getLocation]
    utl::info FLW 970 "[$inst getName] clocked through $name"
  }
  global_connect
}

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
