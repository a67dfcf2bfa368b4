add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps, and the supply pins on the top strap layer
# the pitch of 4.32 um puts a strap pair near each end of the short rows beside the key RAM. At 5.4 um the
# east pair fell into the RAM's halo in the 25 um bank, those rows were fed from one end, and the clock
# buffers at the top of the column saw 2.6% of drop.
define_pdn_grid -name bank -pins $::env(BANK_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# M6 straps across the whole width, where the top's M7 mesh lands on them
if {$::env(BANK_SUPPLY_PIN_LAYER) eq "M6"} {
  # the offset counts from the core's lower edge to the first strap's centre line
  set block [ord::get_db_block]
  set core_low [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
  set pitch $::env(BANK_M6_STRAP_PITCH)
  set width $::env(BANK_M6_STRAP_WIDTH)
  add_pdn_stripe -grid bank -layer M6 -width $width -pitch $pitch -offset [expr {$::env(BANK_M6_STRAP_CENTRE) - $core_low}] \
    -spacing [expr {$pitch / 2.0 - $width}] -extend_to_boundary
  add_pdn_connect -grid bank -layers {M5 M6}
}

# RAM rails on M4, under the straps
define_pdn_grid -macro -name rams -cells {fakeram_256x128 fakeregfile_128x64} -halo {0.648 0.54 0.648 0.54}
add_pdn_connect -grid rams -layers {M4 M5}
