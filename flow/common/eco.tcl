set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_DATABASE)

# both corners with the routed layout's extracted parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

# every placed cell keeps its place, so that only new and resized cells move
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# The level's hook ahead of detailed routing runs here too, because the eco routes again. At the top it takes
# SLVT cells with slack to spare back to LVT, since the eco's setup repair buffers with SLVT cells as well and can
# take the share over the limit.
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}

set changed {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets on new, resized or moved cells are routed again
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# the router's markers, for the flow's own gate
set markers 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
set metrics [open $::env(ECO_METRICS) w]
puts $metrics "{\"detailedroute__route__drc_errors\": $markers}"
close $metrics
utl::info FLW 972 "eco: $markers router violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
