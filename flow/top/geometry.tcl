namespace eval geometry {
  variable block [ord::get_db_block]
  variable dbu [$block getDefUnits]
  variable die_width $::env(DIE_WIDTH)
  variable die_height $::env(DIE_HEIGHT)
  variable row_height 0.27
  variable site_width 0.054

  # bank outline from its abstract, bank count from the netlist
  variable bank_master [[ord::get_db] findMaster $::env(BANK_MASTER)]
  variable bank_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $bank_master} {
      incr bank_count
    }
  }
  variable row_banks [expr {$bank_count / 2}]
  variable bank_width [expr {[$bank_master getWidth] / double($dbu)}]
  variable bank_height [expr {[$bank_master getHeight] / double($dbu)}]

  # strips of fixed height at the north and south edges, the spine takes what the bank rows leave
  variable strip_height $::env(STRIP_HEIGHT)
  variable north_strip_low [expr {$die_height - $strip_height}]
  variable north_bank_y [expr {$row_height * floor(($north_strip_low - $bank_height) / $row_height + 1e-6)}]
  variable south_strip_high $strip_height
  variable south_bank_y $south_strip_high
  variable spine_low [expr {$south_bank_y + $bank_height}]
  variable spine_high $north_bank_y

  # the receive channel splits each row at the middle of the die, and the other gaps share what remains on the site grid
  variable core_margin $::env(EDGE_MARGIN)
  variable channel_width $::env(RECEIVE_CHANNEL_WIDTH)
  variable bank_gap [expr {$site_width * floor(($die_width - 2 * $core_margin - $row_banks * $bank_width - $channel_width) \
    / $row_banks / $site_width + 1e-6)}]
  variable bank_x {}
  for {set column 0} {$column < $row_banks / 2} {incr column} {
    lappend bank_x [expr {$core_margin + $bank_gap + $column * ($bank_width + $bank_gap)}]
  }
  foreach x [lreverse $bank_x] {
    lappend bank_x [expr {$die_width - $x - $bank_width}]
  }

  # the channel between the banks' placed outlines, less the halo, on the site grid of the rows
  proc receive_channel {} {
    variable block
    variable dbu
    variable bank_master
    variable die_width
    variable core_margin
    variable site_width
    set left 0.0
    set right $die_width
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $bank_master} {
        continue
      }
      set box [$inst getBBox]
      set low [expr {[$box xMin] / double($dbu)}]
      set high [expr {[$box xMax] / double($dbu)}]
      if {$high <= $die_width / 2.0 && $high > $left} {
        set left $high
      }
      if {$low >= $die_width / 2.0 && $low < $right} {
        set right $low
      }
    }
    set halo $::env(BANK_HALO)
    set left [expr {$core_margin + $site_width * ceil(($left + $halo - $core_margin) / $site_width - 1e-6)}]
    set right [expr {$core_margin + $site_width * floor(($right - $halo - $core_margin) / $site_width + 1e-6)}]
    return [list $left $right]
  }

  # supply straps on M6 over each bank, shared by the grid and the receive bus pins
  variable bank_strap_width 0.544
  variable bank_strap_pitch 10.8
  variable bank_strap_offset 2.7
  variable bank_strap_edges {}
  foreach row_low [list $south_bank_y $north_bank_y] {
    set low [expr {$row_low + $bank_strap_offset}]
    while {$low < $row_low + $bank_height} {
      lappend bank_strap_edges [list $low [expr {$low + $bank_strap_width}]]
      set low [expr {$low + $bank_strap_pitch / 2.0}]
    }
  }
}
