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

# Hold buffers that later steps left with more slack than they give: the repair after global routing pads ends
# against estimated wires with SLVT cells on the paths, and the SLVT recovery and the routed wires slow many of
# those paths again. A hold buffer whose path keeps the trim slack at the fast corner after losing the buffer's
# own delay goes, the most excess first, each judged again on the timing that the last removal left. Removing a
# buffer only shortens data paths, so setup does not lose. Returns the names of the nets that the removals joined, whose
# wires must be routed again.
proc hold_buffer_delay {inst} {
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set worst 0
  foreach edge {rise fall} {
    set late [get_property $out arrival_min_$edge]
    set early [get_property $in arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6
        || abs($early) > 1e6} {
      return ""
    }
    set worst [expr {max($worst, $late - $early)}]
  }
  return $worst
}

proc hold_buffer_excess {inst} {
  set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
  set delay [hold_buffer_delay $inst]
  if {$delay eq "" || ![string is double -strict $slack] || $slack > 1e6} {
    return ""
  }
  expr {$slack - $delay}
}

proc trim_hold_buffers {trim} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set excess [hold_buffer_excess $inst]
    if {$excess ne "" && $excess >= $trim} {
      lappend candidates [list $excess [get_full_name $inst]]
    }
  }
  set joined {}
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set excess [hold_buffer_excess [get_cells $name]]
    if {$excess eq "" || $excess < $trim} {
      continue
    }
    # a load of the buffer finds the joined net after the removal
    set buffer [$block findInst $name]
    set load ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $buffer} {
            set load [list iterm [[$other getInst] getName] [[$other getMTerm] getName]]
            break
          }
        }
        if {$load eq ""} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set load [list bterm [$bterm getName]]
            break
          }
        }
      }
    }
    if {$load eq ""} {
      continue
    }
    remove_buffers $name
    incr removed
    if {[lindex $load 0] eq "iterm"} {
      set net [[[$block findInst [lindex $load 1]] findITerm [lindex $load 2]] getNet]
    } else {
      set net [[$block findBTerm [lindex $load 1]] getNet]
    }
    if {$net ne "NULL"} {
      dict set joined [$net getName] 1
    }
  }
  utl::info FLW 974 "eco: $removed hold buffers trimmed, keeping $trim ps of hold slack or more"
  return [dict keys $joined]
}

# Cells farther than the spare distance from every spare group move straight towards the nearest group until they
# are within the cover distance, ahead of legalisation. Hold repair puts a buffer on an output at the output's pin,
# where no cell stood at placement, when the cover groups were placed: one such buffer stood 36 um from the nearest
# group in a corner of the top. Groups are found by their cells' names and measured, as the spare check measures
# them, from the centre of their bounding box. Returns the cells moved.
proc spare_groups {} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lmap {group box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }]
}

proc keep_within_spare_reach {} {
  if {![info exists ::env(SPARE_DISTANCE)] || $::env(SPARE_DISTANCE) eq ""} {
    return {}
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
  set reach [expr {round($::env(SPARE_COVER_DISTANCE) * $dbu)}]
  set groups [spare_groups]
  if {![llength $groups]} {
    return {}
  }
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    if {$best <= $limit} {
      continue
    }
    lassign $nearest gx gy
    set share [expr {double($best - $reach) / $best}]
    set dx [expr {round(($gx - $x) * $share)}]
    set dy [expr {round(($gy - $y) * $share)}]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
    lappend moved $inst
    utl::info FLW 975 "eco: [$inst getName] moved [format %.1f [expr {(abs($dx) + abs($dy)) / double($dbu)}]] um\
      towards the nearest spare group, [format %.1f [expr {$best / double($dbu)}]] um away"
  }
  return $moved
}

# The flow's extraction reads long wires' slews below sign-off's: a BUFx2 at the south edge drove 158 um to a
# register port register at 288 ps here and 340 ps at sign-off, against 320 ps. Every buffer whose load sees
# more than the given share under ECO_SLEW_LIMIT on the loaded parasitics takes the stronger master of
# ECO_DRIVER_SIZES that follows its own. The repairs here read the parasitics' estimate and missed it.
proc upsize_slow_drivers {margin} {
  set sizes $::env(ECO_DRIVER_SIZES)
  set threshold [expr {(1.0 - $margin / 100.0) * $::env(ECO_SLEW_LIMIT)}]
  set upsized 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      set at [lsearch -exact $sizes $master]
      if {$at < 0 || $at == [llength $sizes] - 1} {
        utl::info FLW 976 "eco: [get_full_name $pin] at [format %.1f $slew] ps, driver $master kept"
        continue
      }
      set stronger [lindex $sizes [expr {$at + 1}]]
      replace_cell $inst $stronger
      incr upsized
      utl::info FLW 976 "eco: [get_full_name $pin] at [format %.1f $slew] ps, [get_full_name $inst] $master to $stronger"
    }
  }
  return $upsized
}

# One round: repair against the loaded parasitics, place the new and resized cells, and route again the nets
# whose pins changed or moved.
proc eco_round {round} {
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
  if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    upsize_slow_drivers $::env(ECO_SLEW_MARGIN)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set joined {}
  if {[info exists ::env(ECO_HOLD_TRIM)] && $::env(ECO_HOLD_TRIM) ne ""} {
    set joined [trim_hold_buffers $::env(ECO_HOLD_TRIM)]
  }

  # The level's hook ahead of detailed routing runs here too, because the eco routes again. At the top it takes
  # SLVT cells with slack to spare back to LVT, since the eco's setup repair buffers with SLVT cells as well and can
  # take the share over the limit.
  if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }

  set moved [keep_within_spare_reach]
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]
        || $inst in $moved} {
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
  # a later removal can have joined a net once more, so only the names that still stand count
  foreach name $joined {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 971 "eco round $round: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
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
  utl::info FLW 972 "eco round $round: $markers router violations"
}

# The first round repairs against the extraction of the routed layout. The router then takes some of the
# rerouted nets round congested gcells (one net of 23 um between two inverters over the receive channel ran
# 110 um and took 43 ps at SS), so the repaired paths can end worse than they began. Each further round
# extracts the layout that the last one routed and repairs again, until both checks meet 0 ps or the rounds
# run out.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
# a level whose sign-off reads hold below this extraction's figure goes on until hold reaches ECO_HOLD_AIM
set hold_aim [expr {[info exists ::env(ECO_HOLD_AIM)] ? $::env(ECO_HOLD_AIM) : 0}]
set spef_dir [file dirname $::env(ECO_OUT)]
for {set round 1} {1} {incr round} {
  eco_round $round
  if {$round >= $rounds} {
    break
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $spef_dir/eco_round_$round.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 973 "eco round $round, routed and extracted: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
  if {$setup >= 0 && $hold >= $hold_aim} {
    break
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
