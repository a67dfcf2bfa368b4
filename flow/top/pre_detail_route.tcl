# Setup repair swaps cells to SLVT on paths that stay missed, and took the top over the specification's share
# of SLVT cells (25%). Cells whose worst path keeps this much slack go back to LVT, the most slack first, until
# the share is under the aim. The LVT cell has the same footprint and pins, so the global routes stand. Clock
# cells keep their flavour, because a slower gate or buffer in the tree would move skew.
set aim 0.235
set margins {120 80 60 45 35}

# The global routes do not stay in the database between steps, so slack is taken from the placement. The eco
# runs this too, with the routed layout's extraction loaded, and keeps that.
if {![info exists ::env(ECO_SPEF)]} {
  estimate_parasitics -placement
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc worst_output_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set cells [logic_cells]
set total [llength $cells]
set slvt {}
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master] || [string match clk* $name]} {
    continue
  }
  lappend slvt $inst
}
set count 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr count
  }
}
set allowed [expr {int($aim * $total)}]
utl::info FLW 961 "SLVT cells before recovery: $count of $total, aim $allowed"

set swapped 0
foreach margin $margins {
  if {$count <= $allowed} {
    break
  }
  set ranked {}
  foreach inst $slvt {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend ranked [list [worst_output_slack [$inst getName]] $inst]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack inst
    if {$slack < $margin || $count <= $allowed} {
      break
    }
    if {[worst_output_slack [$inst getName]] < $margin} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]]
    if {$twin eq "NULL"} {
      continue
    }
    replace_cell [$inst getName] [$twin getName]
    incr count -1
    incr swapped
  }
  utl::info FLW 962 "margin $margin ps: $swapped cells back to LVT, $count SLVT of $total"
}
report_wns
report_tns
