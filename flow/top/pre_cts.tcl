# clock nets are routed on M4 and above, where the resistance is under half of the platform's clock estimate
set_wire_rc -clock -layer M5

# the tree is built without the hold delay cells
source $::env(TOP_FLOW)/no_delay_cells.tcl

# spares keep the places of the first detailed placement from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# a buffer in front of a clock pin, on the pin's clock net, at x y
proc insert_clock_buffer {pin master name x y} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "${name}_clk"]
  $buffer_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  return $buffer
}

# Each bank's insertion follows the slew at its clock pin, and the port contract holds every bank to one
# insertion. The tree builder drove bank pins with BUFx5 to BUFx16f, some shared by two banks, and their slews of
# 29 to 53 ps at SS spread the banks' insertion over 21 ps. So each bank pin gets a buffer of its own beside it
# before the tree is built, which the tree then balances as the design's own.
if {[info exists ::env(BANK_CLOCK_DRIVER)] && $::env(BANK_CLOCK_DRIVER) ne ""} {
  set block [ord::get_db_block]
  set driver_master [[ord::get_db] findMaster $::env(BANK_CLOCK_DRIVER)]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank_pin [$inst findITerm clk]
    set pin_box [$bank_pin getBBox]
    set bank_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$driver_master getWidth]) / 2}]
    if {[$pin_box yMin] - [$bank_box yMin] < [$bank_box yMax] - [$pin_box yMax]} {
      set y [expr {[$bank_box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$bank_box yMax] + $row_height}]
    }
    set name "bank_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    lappend drivers [insert_clock_buffer $bank_pin $driver_master $name $x $y]
    utl::info FLW 989 "[$inst getName] clock pin: $name $::env(BANK_CLOCK_DRIVER)"
  }
  global_connect
  detailed_placement
  foreach driver $drivers {
    set_dont_touch [sta::find_instance [$driver getName]]
  }
}
