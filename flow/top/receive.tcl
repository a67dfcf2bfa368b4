source $::env(TOP_FLOW)/geometry.tcl

# The receive stage is placed bit by bit after global placement, in the south strip under its pins. Each bit's
# input buffer, flip-flop and output buffer sit together in one slot two rows high, the bits spread from west to
# east in the order of their heights. The bus then leaves the spine alone. Detailed placement legalises the cells
# afterwards.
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

set halo $::env(BANK_HALO)
set left [expr {$geometry::core_margin + 1.0}]
set right [expr {$geometry::die_width - $geometry::core_margin - 1.0}]
set top_row [expr {$geometry::south_strip_high - $halo - $row}]
set slot_width $::env(RX_SLOT_WIDTH)
set columns [expr {int(($right - $left) / $slot_width)}]
set members [lsort -real -index 0 $bits]
set rank 0
foreach bit $members {
  lassign $bit height input_port output_port flop_pattern
  set x [expr {$left + ($rank % $columns) * $slot_width}]
  set flop_row [expr {$top_row - 2 * ($rank / $columns) * $row}]
  set buffer_row [expr {$flop_row - $row}]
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
          place_at $next [expr {$x + 0.4}] $buffer_row
        }
      }
    }
  }
  place_at $flop $x $flop_row
  foreach inst [loads_of [[$flop findITerm QN] getNet]] {
    place_at $inst [expr {$x + 0.8}] $buffer_row
  }
  set driver [driver_cell [$output_port getNet]]
  if {$driver ne "NULL"} {
    place_at $driver [expr {$x + 1.2}] $buffer_row
  }
  incr rank
}
if {$flop_row < $geometry::core_margin + $::env(PORT_BAND_ROWS) * $row} {
  utl::error FLW 953 "receive stage runs into the port band of the south strip"
}
utl::info FLW 952 "receive stage: $rank bits placed in the south strip, $columns slots a row"
