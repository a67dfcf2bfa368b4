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
set scan_chains 0
while {[$geometry::block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  incr scan_chains
}
set by_column [expr {[info exists ::env(SCAN_PINS_BY_COLUMN)] && $::env(SCAN_PINS_BY_COLUMN)}]
set south [concat rst_n scan_en reg_req reg_write [bus reg_addr 4] [bus reg_wdata 32] reg_ack \
  [bus reg_rdata 32] clk egr_valid egr_ready [bus egr_data 64]]
if {!$by_column} {
  set south [concat [bus scan_in $scan_chains] $south [bus scan_out $scan_chains]]
}
set tracks [track_list $north_south_layer x 1.0 [expr {$geometry::die_width - 1.0}]]
set step 8
set clock_index [lsearch -exact $south clk]
set centre 0
foreach track $tracks {
  if {$track < $geometry::die_width / 2.0} {
    incr centre
  }
}
set first [expr {$centre - $clock_index * $step}]
place_row $south $north_south_layer south $tracks $first $step

# Scan pins by column: a bank's chain enters and leaves under its own column, and the top's chains, which take
# the die in slices from west to east, under the column of their slice. The pins keep half a step off the
# tracks of the group above, so the two can overlap in x.
if {$by_column} {
  set columns [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $geometry::bank_count} {
      set column [expr {$chain % $geometry::row_banks}]
    } else {
      set top_chains [expr {$scan_chains - $geometry::bank_count}]
      set column [expr {($chain - $geometry::bank_count) * $geometry::row_banks / $top_chains}]
    }
    dict lappend columns $column "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  dict for {column pins} $columns {
    set middle [expr {[lindex $geometry::bank_x $column] + $geometry::bank_width / 2.0}]
    set index 0
    while {[lindex $tracks $index] < $middle} {
      incr index
    }
    set index [expr {$index - $step * ([llength $pins] - 1) / 2}]
    set index [expr {$index + (($first + $step / 2 - $index) % $step)}]
    place_row $pins $north_south_layer south $tracks $index $step
  }
}

# receive bus: bit i leaves on the east edge at the height where it enters on the west edge
# The lower half of the bits lies over the south bank row from its foot upwards, the upper half over the north
# row up to its top, on free M6 tracks clear of the bank's straps. Both halves keep off the M6 tracks next to the
# spine, which the crossbars need when they climb over the banks.
proc free_tracks {layer low high} {
  set tracks {}
  foreach track [track_list $layer y $low $high] {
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
  return $tracks
}

set receive_in [concat rx_in_valid [bus rx_in_data 576]]
set receive_out [concat rx_out_valid [bus rx_out_data 576]]
set step $::env(RX_PIN_PITCH_TRACKS)
set south_count [expr {([llength $receive_in] + 1) / 2}]
set north_count [expr {[llength $receive_in] - $south_count}]
set south_tracks [free_tracks $west_east_layer [expr {$geometry::south_bank_y + 1.0}] [expr {$geometry::spine_low - 1.0}]]
set north_tracks [free_tracks $west_east_layer [expr {$geometry::north_bank_y + 1.0}] [expr {$geometry::north_strip_low - 1.0}]]
set tracks {}
for {set i 0} {$i < $south_count} {incr i} {
  lappend tracks [lindex $south_tracks [expr {$i * $step}]]
}
set north_first [expr {[llength $north_tracks] - 1 - ($north_count - 1) * $step}]
if {$north_first < 0 || [lindex $tracks end] eq ""} {
  utl::error FLW 912 "the receive bus does not fit on every ${step}th free M6 track over the bank rows"
}
for {set i 0} {$i < $north_count} {incr i} {
  lappend tracks [lindex $north_tracks [expr {$north_first + $i * $step}]]
}
place_row $receive_in $west_east_layer west $tracks 0 1
place_row $receive_out $west_east_layer east $tracks 0 1
utl::info FLW 913 [format "receive bus: pins from %.3f to %.3f um and from %.3f to %.3f um" [lindex $tracks 0] \
  [lindex $tracks [expr {$south_count - 1}]] [lindex $tracks $south_count] [lindex $tracks end]]
