# receive bus wires of the routed top at SS, from a sign-off run's layout and parasitics: the paths of a few
# bits from pin to stage and from stage to pin, with capacitance and slew, and the wire of each port net
foreach lef $::env(WIRE_LEFS) {
  read_lef $lef
}
read_def $::env(WIRE_DEF)
foreach lib $::env(WIRE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(WIRE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WIRE_SPEF)
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_place {iterm_or_bterm} {
  if {[catch {$iterm_or_bterm getFirstPinLocation} location]} {
    lassign [$iterm_or_bterm getAvgXY] found x y
  } else {
    lassign $location found x y
  }
  list $x $y
}

foreach bit $::env(WIRE_BITS) {
  foreach side {in out} {
    set name [expr {$bit eq "valid" ? "rx_${side}_valid" : "rx_${side}_data\[$bit\]"}]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 981 "no port $name"
    }
    lassign [pin_place $bterm] port_x port_y
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [pin_place $iterm] cell_x cell_y
      set span [expr {(abs($cell_x - $port_x) + abs($cell_y - $port_y)) / double($dbu)}]
      puts [format "wire %s: %s at %.1f um from the pin" $name [[$iterm getInst] getName] $span]
    }
    report_net -digits 2 $name
    if {$side eq "in"} {
      report_checks -path_delay max -from [get_ports $name] -fields {cap slew} -digits 2
    } else {
      report_checks -path_delay max -to [get_ports $name] -fields {cap slew} -digits 2
    }
  }
}
