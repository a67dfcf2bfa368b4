foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 0}]
source $::env(TOP_SDC)
source $::env(RC_SETTINGS)
# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# a trial grid is built anew on the placed cells
if {[info exists ::env(GRID_SCRIPT)]} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  pdngen -reset
  source $::env(GRID_SCRIPT)
  pdngen
  global_connect
}

estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -voltage_file $::env(DROP_DIR)/VDD.csv
analyze_power_grid -net VSS -voltage_file $::env(DROP_DIR)/VSS.csv
report_power
