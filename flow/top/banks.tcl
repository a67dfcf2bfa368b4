source $::env(TOP_FLOW)/geometry.tcl

# the first half of the banks west to east in the north row, the second half in the south row, pins facing the spine
set placed 0
foreach inst [$geometry::block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> bank]} {
    utl::error FLW 901 "no bank number in instance name $name"
  }
  set column [expr {$bank % $geometry::row_banks}]
  set x [lindex $geometry::bank_x $column]
  if {$bank < $geometry::row_banks} {
    place_macro -macro_name $name -location [list $x $geometry::north_bank_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $geometry::south_bank_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != $geometry::bank_count || $placed % 2 != 0} {
  utl::error FLW 902 "placed $placed of $geometry::bank_count banks, and the rows need an even count"
}
