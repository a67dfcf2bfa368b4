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
