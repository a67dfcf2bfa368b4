# Reset stages in their planned regions (Inkberry-DBC Specification, sections Reset and init and Floorplan):
# stage A in the south strip, the north copy of stage C in the north strip, and stage B, the spine's and the
# south strip's copies of stage C and the init register in the spine. No fence holds them, and the placer put
# some of them in a bank row's channel or in the other strip. Each register that global placement left outside
# its region moves straight north or south to the nearest row inside it, two rows in from the region's edge, and
# keeps its x; the placement's legalisation then finds it a site there. Every reset path has over 200 ps of
# setup slack at SS, so the move costs no timing.
source $::env(TOP_FLOW)/geometry.tcl

set reset_regions [dict create \
  stage_a_n [list $geometry::core_margin $geometry::south_bank_y] \
  stage_b_n [list $geometry::spine_low $geometry::spine_high] \
  spine_q [list $geometry::spine_low $geometry::spine_high] \
  south_q [list $geometry::spine_low $geometry::spine_high] \
  init_done_q [list $geometry::spine_low $geometry::spine_high] \
  north_q [list $geometry::north_strip_low [expr {$geometry::die_height - $geometry::core_margin}]]]

set reset_found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_reset_pipe\.(\w+?)\$} [$inst getName] -> register]} {
    continue
  }
  if {![dict exists $reset_regions $register]} {
    utl::error FLW 981 "reset register [$inst getName] has no planned region"
  }
  incr reset_found
  lassign [dict get $reset_regions $register] low high
  set dbu $geometry::dbu
  set row $geometry::row_height
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set lowest [expr {$low + 2 * $row}]
  set highest [expr {$high - 2 * $row - $height}]
  if {$y >= $low && $y + $height <= $high} {
    utl::info FLW 982 "reset register [$inst getName] at y [format %.2f $y] um is in its region"
    continue
  }
  set target [expr {$y < $lowest ? $lowest : $highest}]
  set target [expr {$row * round($target / $row)}]
  $inst setLocation [$box xMin] [expr {round($target * $dbu)}]
  $inst setPlacementStatus PLACED
  utl::info FLW 983 "reset register [$inst getName] moved from y [format %.2f $y] to [format %.2f $target] um"
}
if {$reset_found != [dict size $reset_regions]} {
  utl::error FLW 984 "found $reset_found reset registers, planned [dict size $reset_regions]"
}
