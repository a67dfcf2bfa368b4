# laypnr: with a hold margin, repair_timing -hold also pads ends that already meet it; the eco script gives no
# options of its own, so each hold repair here gets the top's HOLD_REPAIR_OPTIONS
rename repair_timing repair_timing_padded
proc repair_timing {args} {
  if {"-hold" in $args} {
    lappend args {*}$::env(HOLD_REPAIR_OPTIONS)
  }
  repair_timing_padded {*}$args
}
source $::env(ECO_SCRIPT)
