source $::env(TOP_FLOW)/geometry.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the strips and the spine, M7 to M9 mesh over the whole die
set strap_pitch $::env(TOP_GRID_STRAP_PITCH)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width $::env(TOP_GRID_M7_WIDTH)
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $strap_pitch -offset 2.7 \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set upper_width $::env(TOP_GRID_UPPER_WIDTH)
set upper_pitch $::env(TOP_GRID_UPPER_PITCH)
add_pdn_stripe -grid top -layer M8 -width $upper_width -pitch $upper_pitch -offset $::env(TOP_GRID_UPPER_OFFSET) \
  -spacing [expr {$upper_pitch / 2.0 - $upper_width}]
add_pdn_stripe -grid top -layer M9 -width $upper_width -pitch $upper_pitch -offset $::env(TOP_GRID_UPPER_OFFSET) \
  -spacing [expr {$upper_pitch / 2.0 - $upper_width}]
add_pdn_connect -grid top -layers {M1 M2}
# the default cut arrays break the via spacing rule on V6 and V8
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# A bank with M5 supply pins gets M6 straps over it that pick them up. One whose supply pins are its own M6
# straps is joined from M7 alone.
set bank_pin_layers {}
foreach term [$geometry::bank_master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend bank_pin_layers [[$box getTechLayer] getName]
    }
  }
}
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -voltage_domains CORE
if {"M6" ni $bank_pin_layers} {
  add_pdn_stripe -grid bank -layer M6 -width $geometry::bank_strap_width -pitch $geometry::bank_strap_pitch \
    -offset $geometry::bank_strap_offset \
    -spacing [expr {$geometry::bank_strap_pitch / 2.0 - $geometry::bank_strap_width}]
  add_pdn_connect -grid bank -layers {M5 M6}
}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
