source $::env(TOP_FLOW)/geometry.tcl

# no rows over the two bank rows and their halo, so top cells stay in the strips and the spine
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
foreach row $doomed {
  odb::dbRow_destroy $row
}

# the command's own margin around macros is 2 um, which took six more rows from each side of the spine
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo
