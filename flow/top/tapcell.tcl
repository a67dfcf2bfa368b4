source $::env(TOP_FLOW)/geometry.tcl

# no rows over the two bank rows and their halo but in the receive channel, so other top cells stay in the strips and the spine
set halo $::env(BANK_HALO)
set bands [list \
  [list [expr {$geometry::south_bank_y - $halo}] [expr {$geometry::spine_low + $halo}]] \
  [list [expr {$geometry::north_bank_y - $halo}] [expr {$geometry::north_strip_low + $halo}]]]
set dbu $geometry::dbu
set doomed {}
foreach row [$geometry::block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  foreach band $bands {
    if {$row_high > [lindex $band 0] + 0.001 && $row_low < [lindex $band 1] - 0.001} {
      lappend doomed $row
      break
    }
  }
}
lassign [geometry::receive_channel] channel_left channel_right
set channel_sites [expr {int(round(($channel_right - $channel_left) / $geometry::site_width))}]
set channel_rows 0
foreach row $doomed {
  set site [$row getSite]
  set orient [$row getOrient]
  set low [[$row getBBox] yMin]
  odb::dbRow_destroy $row

  # the receive channel keeps its stretch of each row
  odb::dbRow_create $geometry::block "receive_channel_$channel_rows" $site [expr {round($channel_left * $dbu)}] $low \
    $orient HORIZONTAL $channel_sites [expr {round($geometry::site_width * $dbu)}]
  incr channel_rows
}
utl::info FLW 931 [format "receive channel: %d rows of %d sites from x = %.3f um" $channel_rows $channel_sites $channel_left]

# the command's own margin around macros is 2 um, which took six more rows from each side of the spine
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo
