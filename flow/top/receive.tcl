source $::env(TOP_FLOW)/geometry.tcl

# The receive stage is placed bit by bit after global placement: each bit's input buffer, flip-flop and output
# buffer sit together in the spine rows next to its pins, and the bits spread evenly from west to east. The
# bus then runs on its own M6 tracks over the banks and drops into the spine at its own place, which keeps
# it off the spine's west-east tracks. Detailed placement legalises the cells afterwards.
set block $geometry::block
set dbu $geometry::dbu
set row $geometry::row_height

proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc place_at {inst x y} {
  set dbu $geometry::dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_in_(valid|data\[(\d+)\])$} [$bterm getName] -> what index]} {
    continue
  }
  if {$what eq "valid"} {
    set output rx_out_valid
    set flop_pattern {^u_rx_stage\.rx_out_valid\$}
  } else {
    set output "rx_out_data\[$index\]"
    set flop_pattern "^u_rx_stage\\.rx_out_data\\\\?\\\[$index\\\\?\\\]\\$"
  }
  lassign [$bterm getFirstPinLocation] found x y
  lappend bits [list [expr {$y / double($dbu)}] $bterm [$block findBTerm $output] $flop_pattern]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_rx_stage.rx_out_*} [string map {\\ {}} [$inst getName]]]} {
    lappend flops $inst
  }
}

set left [expr {$geometry::core_margin + 1.0}]
set right [expr {$geometry::die_width - $geometry::core_margin - 1.0}]
set halo $::env(BANK_HALO)
foreach side {south north} {
  if {$side eq "south"} {
    set members [lsort -real -index 0 [lmap bit $bits {if {[lindex $bit 0] > $geometry::spine_low} continue; set bit}]]
    set edge [expr {$geometry::spine_low + $halo}]
    set inward 1
  } else {
    set members [lsort -real -index 0 [lmap bit $bits {if {[lindex $bit 0] < $geometry::spine_high} continue; set bit}]]
    set edge [expr {$geometry::spine_high - $halo - $row}]
    set inward -1
  }
  set step [expr {($right - $left) / [llength $members]}]
  set rank 0
  foreach bit $members {
    lassign $bit height input_port output_port flop_pattern
    set x [expr {$left + ($rank + 0.5) * $step}]
    set buffer_row [expr {$edge + $inward * ($rank % 2) * $row}]
    set flop_row [expr {$edge + $inward * (2 + $rank % 2) * $row}]
    set flop [lsearch -inline -regexp [lmap inst $flops {$inst getName}] $flop_pattern]
    if {$flop eq ""} {
      utl::error FLW 951 "no receive flip-flop for [$input_port getName]"
    }
    set flop [$block findInst $flop]
    foreach inst [loads_of [$input_port getNet]] {
      place_at $inst $x $buffer_row
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach next [loads_of [$iterm getNet]] {
          if {$next ne $flop} {
            place_at $next [expr {$x - 0.3}] $buffer_row
          }
        }
      }
    }
    place_at $flop $x $flop_row
    foreach inst [loads_of [[$flop findITerm QN] getNet]] {
      place_at $inst [expr {$x + 0.3}] $buffer_row
    }
    set driver [driver_cell [$output_port getNet]]
    if {$driver ne "NULL"} {
      place_at $driver [expr {$x + 0.6}] $buffer_row
    }
    incr rank
  }
  utl::info FLW 952 "receive stage, $side side: $rank bits placed"
}
