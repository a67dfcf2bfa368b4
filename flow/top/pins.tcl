source $::env(TOP_FLOW)/geometry.tcl

set north_south_layer $::env(PIN_LAYER_NORTH_SOUTH)
set west_east_layer $::env(PIN_LAYER_WEST_EAST)

proc track_list {layer direction low high} {
  set grid [$geometry::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu $geometry::dbu
  if {$direction eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position $positions {
    set position [expr {$position / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  return $tracks
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_row {pins layer edge tracks first step} {
  set index $first
  foreach pin $pins {
    set position [lindex $tracks $index]
    if {$position eq ""} {
      utl::error FLW 911 "pin $pin runs past the end of its stretch of the $edge edge"
    }
    switch $edge {
      north { place_pin -pin_name $pin -layer $layer -location [list $position $geometry::die_height] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $layer -location [list $position 0] -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer $layer -location [list 0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer $layer -location [list $geometry::die_width $position] -force_to_die_boundary }
    }
    incr index $step
  }
}

# north edge: ingress port p and verdict port p side by side, port 0 at the west end
set quarter [expr {$geometry::die_width / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set group [list "ing_valid\[$port\]" "ing_ready\[$port\]"]
  for {set i 0} {$i < 128} {incr i} {
    lappend group "ing_data\[[expr {128 * $port + $i}]\]"
  }
  lappend group "vrd_valid\[$port\]"
  for {set i 0} {$i < 16} {incr i} {
    lappend group "vrd_data\[[expr {16 * $port + $i}]\]"
  }
  set tracks [track_list $north_south_layer x [expr {$port * $quarter + 1.0}] [expr {($port + 1) * $quarter - 1.0}]]
  set step [expr {[llength $tracks] / [llength $group]}]
  set first [expr {([llength $tracks] - $step * ([llength $group] - 1)) / 2}]
  place_row $group $north_south_layer north $tracks $first $step
}

# south edge, west to east: scan inputs, reset, register port, clock, egress, scan outputs
# The clock pin sits at the middle, under the root of the tree, with the register port and the egress on either
# side of it, because their registers talk to the spine centre in the same cycle.
set south [concat [bus scan_in 20] rst_n scan_en reg_req reg_write [bus reg_addr 4] [bus reg_wdata 32] reg_ack \
  [bus reg_rdata 32] clk egr_valid egr_ready [bus egr_data 64] [bus scan_out 20]]
set tracks [track_list $north_south_layer x 1.0 [expr {$geometry::die_width - 1.0}]]
set step 8
set clock_index [lsearch -exact $south clk]
set centre 0
foreach track $tracks {
  if {$track < $geometry::die_width / 2.0} {
    incr centre
  }
}
place_row $south $north_south_layer south $tracks [expr {$centre - $clock_index * $step}] $step

# receive bus: bit i leaves on the east edge at the height where it enters on the west edge
# The pins lie over the south bank row, from its foot upwards, clear of the bank's M6 straps. The bus then runs
# on its own M6 tracks over the banks and drops into the south strip, where its flip-flops stand, so that it
# keeps off the spine and off the M7 tracks at the spine's edges, which the crossbars need.
set receive_in [concat rx_in_valid [bus rx_in_data 576]]
set receive_out [concat rx_out_valid [bus rx_out_data 576]]
set step $::env(RX_PIN_PITCH_TRACKS)
set tracks {}
foreach track [track_list $west_east_layer y [expr {$geometry::south_bank_y + 1.0}] [expr {$geometry::spine_low - 1.0}]] {
  set free 1
  foreach edges $geometry::bank_strap_edges {
    if {$track > [lindex $edges 0] - 0.1 && $track < [lindex $edges 1] + 0.1} {
      set free 0
    }
  }
  if {$free} {
    lappend tracks $track
  }
}
place_row $receive_in $west_east_layer west $tracks 0 $step
place_row $receive_out $west_east_layer east $tracks 0 $step
