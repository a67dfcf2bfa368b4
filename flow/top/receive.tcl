source $::env(TOP_FLOW)/geometry.tcl

# The receive stage is placed bit by bit after global placement, in the channel at the middle of the die, in the
# row at the height of the bit's pins. Each bit's flip-flop and output inverter sit side by side, two bits to a
# row at most, and a bit whose row is full goes to the nearest row with room. Every bit then runs at most half
# the die width on each side of its flip-flop. Detailed placement legalises the cells afterwards.
set block $geometry::block
set dbu $geometry::dbu
set row $geometry::row_height
lassign [geometry::receive_channel] channel_left channel_right
set row_room [expr {$channel_right - $channel_left}]
set row_share [expr {$::env(RX_ROW_SHARE) * $row_room}]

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

proc cell_width {inst} {
  expr {[[$inst getMaster] getWidth] / double($geometry::dbu)}
}

# bits in the order of their heights, with the cells of each
set bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_in_(valid|data\[(\d+)\])$} [$bterm getName] -> what index]} {
    continue
  }
  if {$what eq "valid"} {
    set output rx_out_valid
  } else {
    set output "rx_out_data\[$index\]"
  }
  lassign [$bterm getFirstPinLocation] found x y

  # forward from the pin through buffers and the reset gate to the flip-flop, then on to the output pin
  set cells {}
  set flop {}
  set front [loads_of [$bterm getNet]]
  for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
    set next_front {}
    foreach inst $front {
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      if {[$inst findITerm QN] ne "NULL"} {
        set flop $inst
        break
      }
      set output_pin [$inst findITerm Y]
      if {$output_pin ne "NULL"} {
        lappend next_front {*}[loads_of [$output_pin getNet]]
      }
    }
    set front $next_front
  }
  if {$flop eq ""} {
    utl::error FLW 951 "no receive flip-flop behind [$bterm getName]"
  }
  set output_net [[$block findBTerm $output] getNet]
  set front [loads_of [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach inst $front {
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      set output_pin [$inst findITerm Y]
      if {$output_pin ne "NULL" && [$output_pin getNet] ne $output_net} {
        lappend next_front {*}[loads_of [$output_pin getNet]]
      }
    }
    set front $next_front
  }
  lappend bits [list [expr {$y / double($dbu)}] [$bterm getName] $cells]
}

# rows of the channel by height, each filled from the west side
set fill [dict create]
set placed 0
set moved 0
foreach bit [lsort -real -index 0 $bits] {
  lassign $bit height name cells
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [cell_width $inst]}]
  }
  set home [expr {int(floor(($height - $geometry::core_margin) / $row))}]
  set found ""
  for {set step 0} {$step < 40 && $found eq ""} {incr step} {
    foreach candidate [list [expr {$home + $step}] [expr {$home - $step}]] {
      set used [expr {[dict exists $fill $candidate] ? [dict get $fill $candidate] : 0.0}]
      if {$used + $width <= $row_share} {
        set found $candidate
        break
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 953 "no room in the receive channel for $name"
  }
  if {$found != $home} {
    incr moved
  }
  set x [expr {$channel_left + ([dict exists $fill $found] ? [dict get $fill $found] : 0.0)}]
  set y [expr {$geometry::core_margin + $found * $row}]
  foreach inst $cells {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [cell_width $inst]}]
  }
  dict set fill $found [expr {$x - $channel_left}]
  incr placed
}
utl::info FLW 952 [format "receive stage: %d bits placed in the channel from x = %.3f um, %d of them off their own row" \
  $placed $channel_left $moved]
