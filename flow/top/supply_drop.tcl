foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 0}]
source $::env(TOP_SDC)
source $::env(RC_SETTINGS)
# The solver reads each layer's resistance per square and each cut's from the technology, where this kit has
# none. They follow from the extraction settings (ohm per um at the minimum width, and per cut). M8 and M9 have
# no extraction value and are taken at M7's sheet resistance.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# a trial grid is built anew on the placed cells
if {[info exists ::env(GRID_SCRIPT)]} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  pdngen -reset
  source $::env(GRID_SCRIPT)
  pdngen
  global_connect
}

estimate_parasitics -placement

# instance powers of a sign-off power run, where one is given, in place of the default activity
if {[info exists ::env(INSTANCE_POWER)]} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set table [open $::env(INSTANCE_POWER)]
  gets $table
  set matched 0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {[dict exists $names $name]} {
      set_pdnsim_inst_power -inst [dict get $names $name] -power $total
      incr matched
    }
  }
  close $table
  utl::info FLW 971 "instance powers: $matched instances from $::env(INSTANCE_POWER)"
}

# each bank draws the power of its own sign-off run, which its Liberty view does not carry
set bank_watts [expr {$::env(BANK_POWER_MW) * 1e-3}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_watts
  }
}

# The chip's bumps: a square array centred on the die with the rails alternating. Each is fed at the M9 straps
# of its net under its pad, as in the sign-off configuration.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set step $::env(BUMP_FEED_STEP)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
foreach {name volts parity} {VDD 0.7 0 VSS 0.0 1} {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    lappend boxes {*}[lmap box [$swire getWires] {expr {[$box isVia] ? [continue] : $box}}]
  }
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  set straps {}
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ne "M9" || [$box getDX] >= [$box getDY]} {
      continue
    }
    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}]]
  }
  set sources [open $::env(DROP_DIR)/$name.vsrc w]
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      foreach strap [lsort -unique $straps] {
        lassign $strap centre width
        if {abs($centre - $x) > $pad / 2.0} {
          continue
        }
        for {set along [expr {$step / 2.0 - $pad / 2.0}]} {$along < $pad / 2.0} {set along [expr {$along + $step}]} {
          puts $sources [format "%.3f, %.3f, %.3f, %.2f" $centre [expr {$y + $along}] $width $volts]
          incr count
        }
      }
    }
  }
  close $sources
  utl::info FLW 972 "$name: $count feed points under the bumps"
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $::env(DROP_DIR)/$name.vsrc -voltage_file $::env(DROP_DIR)/$name.csv \
    -enable_em -em_outfile $::env(DROP_DIR)/$name.current.csv
}
report_power
