namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu [$block getDefUnits]
  variable points [dict create]
  set row [lindex [$block getRows] 0]
  variable row_height [[$row getSite] getHeight]
  variable site_width [[$row getSite] getWidth]
  variable row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  variable row_low [tcl::mathfunc::min {*}[dict keys $row_spans]]
}

# standard cells that must have a group within reach: logic and tie cells, no taps, fill, decap or spares
proc spares::served {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    return 0
  }
  expr {![regexp {^(TAPCELL|FILLER|DECAP|ENDCAP)} [$master getName]] && ![string match spare_* [$inst getName]]}
}

proc spares::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nearest point of a row, with the left and right ends of that row.
proc spares::row_point {x y} {
  variable block
  set best Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($x - $row_x) + abs($y - $row_y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $row_x $row_y [$box xMin] [$box xMax]]
    }
  }
  return $point
}

# A cell that placement left off the rows, over a macro or in the gap between two banks, is counted at the
# nearest point of a row, where legalisation will take it. Counted where it stood, it drew cover groups into
# the banks that then reached no cell.
proc spares::legal_centre {inst} {
  variable row_spans
  variable row_low
  variable row_height
  lassign [centre $inst] x y
  set row_y [expr {$row_low + ($y - $row_low) / $row_height * $row_height}]
  if {[dict exists $row_spans $row_y]} {
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return [list $x $y]
      }
    }
  }
  lrange [row_point $x $y] 0 1
}

# whether the point and the row above it lie on rows, as the two rows of a group placed there must
proc spares::on_rows {x y} {
  variable row_spans
  variable row_low
  variable row_height
  if {$y < $row_low} {
    return 0
  }
  set row_y [expr {$row_low + ($y - $row_low) / $row_height * $row_height}]
  foreach level [list $row_y [expr {$row_y + $row_height}]] {
    if {![dict exists $row_spans $level]} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $level] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc spares::median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

# median of the unit's placed cells that lie in the box (um, left low right high; empty for the whole core)
proc spares::unit_point {name patterns {box {}}} {
  variable block
  variable dbu
  if {$box eq ""} {
    set core [$block getCoreArea]
    set box [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$edge / double($dbu)}}]
  }
  lassign [lmap edge $box {expr {round($edge * $dbu)}}] left low right high
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![served $inst]} continue
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set member 1
      }
    }
    if {!$member} continue
    lassign [centre $inst] x y
    if {$x < $left || $x > $right || $y < $low || $y > $high} continue
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    utl::error FLW 990 "spares: no placed cell of $name ($patterns) in the box $box"
  }
  list [median $xs] [median $ys]
}

# the region whose box holds the point, so that detailed placement keeps a group beside a fenced unit
proc spares::region_group {x y} {
  variable block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# One group centred on the point, in two rows or in as many as the row there needs (the receive channel is
# 4.4 um wide): every input on the group's tie-low net, outputs left open.
proc spares::add_group {name x y} {
  variable block
  variable points
  variable row_low
  variable row_height
  variable site_width
  set cells [list tielo $::env(SPARE_TIE_LOW) tiehi $::env(SPARE_TIE_HIGH)]
  foreach {kind master count} $::env(SPARE_CELLS) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells ${kind}_$index $master
    }
  }

  set low [odb::dbNet_create $block spare_${name}_lo]
  set insts {}
  set total 0
  foreach {kind master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 991 "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
    }
    lappend insts $inst
    incr total [$master getWidth]
  }

  lassign [row_point $x $y] x y row_left row_right
  set count [expr {max(2, int(ceil(double($total) / ($row_right - $row_left))))}]
  set rows [lrepeat $count {}]
  set widths [lrepeat $count 0]
  foreach inst $insts {
    set side 0
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $side]} {
        set side $index
      }
    }
    lset rows $side [concat [lindex $rows $side] $inst]
    lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth]}]
  }

  set core [$block getCoreArea]
  set row_index [expr {max(0, ($y - $row_low) / $row_height - ($count - 1) / 2)}]
  while {$row_index > 0 && $row_low + ($row_index + $count) * $row_height > [$core yMax]} {
    incr row_index -1
  }
  set group [region_group $x $y]
  for {set side 0} {$side < $count} {incr side} {
    set width [lindex $widths $side]
    set cell_x [expr {min(max($x - $width / 2, $row_left), $row_right - $width)}]
    set cell_x [expr {[$core xMin] + $site_width * round(double($cell_x - [$core xMin]) / $site_width)}]
    set cell_y [expr {$row_low + ($row_index + $side) * $row_height}]
    foreach inst [lindex $rows $side] {
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  dict set points $name [list $x $y]
}

proc spares::nearest {x y} {
  variable points
  set best Inf
  dict for {name point} $points {
    lassign $point group_x group_y
    set best [expr {min($best, abs($x - $group_x) + abs($y - $group_y))}]
  }
  return $best
}

# named groups at the level's units
foreach {name patterns box} $spare_anchors {
  spares::add_group $name {*}[spares::unit_point $name $patterns $box]
}

# Cover groups: each goes to the uncovered cell with the most uncovered cells within reach, counted in bins of
# an eighth of the reach, until every cell is covered. The reach is under the spacing rule, so that clock and
# repair cells and legalisation later keep within it.
# With SPARE_COVER_OUTSIDE_IN at 1, each group serves the uncovered cell farthest from the core's centre instead.
# It goes to the point of the rows within reach of that cell that reaches the most uncovered cells around it, then
# the most in all, then the point nearest the centre. Densest first, the few cells at the ends of a long strip
# were left to groups of their own, and a group that reached the most in all left a sliver beside the cell.
set reach [expr {round($::env(SPARE_COVER_DISTANCE) * $spares::dbu)}]
set cells [lmap inst [$spares::block getInsts] {
  if {![spares::served $inst]} continue
  spares::legal_centre $inst
}]
set open [lmap cell $cells {
  if {[spares::nearest {*}$cell] <= $reach} continue
  set cell
}]
set bin [expr {$reach / 8}]
set outside_in [expr {[info exists ::env(SPARE_COVER_OUTSIDE_IN)] && $::env(SPARE_COVER_OUTSIDE_IN) eq "1"}]

set core [$spares::block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cover 0
while {[llength $open]} {
  if {$outside_in} {
    set far_distance -1
    set squares [dict create]
    foreach cell $open {
      lassign $cell x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance > $far_distance} {
        set chosen $cell
        set far_distance $distance
      }
      dict lappend squares [list [expr {$x / $reach}] [expr {$y / $reach}]] $cell
    }

    # The cells farthest out are port buffers at the strip ends, which later repair moves by up to 5 um, so a
    # group stands at most three quarters of the reach from the cell that it serves.
    lassign $chosen far_x far_y
    set best_around -1
    set best_count -1
    for {set step_x -6} {$step_x <= 6} {incr step_x} {
      set span [expr {6 - abs($step_x)}]
      for {set step_y -$span} {$step_y <= $span} {incr step_y} {
        set x [expr {$far_x + $step_x * $bin}]
        set y [expr {$far_y + $step_y * $bin}]
        if {![spares::on_rows $x $y]} continue
        set around 0
        set count 0
        for {set square_x [expr {$x / $reach - 1}]} {$square_x <= $x / $reach + 1} {incr square_x} {
          for {set square_y [expr {$y / $reach - 1}]} {$square_y <= $y / $reach + 1} {incr square_y} {
            if {![dict exists $squares [list $square_x $square_y]]} continue
            foreach cell [dict get $squares [list $square_x $square_y]] {
              lassign $cell cell_x cell_y
              if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
                incr count
                if {abs($cell_x - $far_x) + abs($cell_y - $far_y) <= $reach} {
                  incr around
                }
              }
            }
          }
        }
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$around > $best_around || ($around == $best_around && ($count > $best_count
            || ($count == $best_count && $distance < $best_distance)))} {
          set group_x $x
          set group_y $y
          set best_around $around
          set best_count $count
          set best_distance $distance
        }
      }
    }
    if {$best_count < 0} {
      utl::error FLW 994 "spares: no place on the rows within reach of the cell at ($far_x, $far_y)"
    }
  } else {
    set bins [dict create]
    foreach cell $open {
      lassign $cell x y
      dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $cell
    }
    set best ""
    set best_count -1
    dict for {key members} $bins {
      lassign $key bin_x bin_y
      set count 0
      for {set step_x -8} {$step_x <= 8} {incr step_x} {
        set span [expr {8 - abs($step_x)}]
        for {set step_y -$span} {$step_y <= $span} {incr step_y} {
          set other [list [expr {$bin_x + $step_x}] [expr {$bin_y + $step_y}]]
          if {[dict exists $bins $other]} {
            incr count [llength [dict get $bins $other]]
          }
        }
      }
      if {$count > $best_count} {
        set best $key
        set best_count $count
      }
    }
    lassign [lindex [dict get $bins $best] 0] group_x group_y
    set chosen [list $group_x $group_y]
  }
  spares::add_group cover_$cover $group_x $group_y
  lassign [dict get $spares::points cover_$cover] group_x group_y
  if {abs([lindex $chosen 0] - $group_x) + abs([lindex $chosen 1] - $group_y) > $reach} {
    utl::error FLW 993 "spares: cover_$cover moved out of reach of the cell that placed it"
  }
  incr cover
  set open [lmap cell $open {
    lassign $cell x y
    if {abs($x - $group_x) + abs($y - $group_y) <= $reach} continue
    set cell
  }]
}

# power pins of the new cells
global_connect

# protection
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_lo]

# table of the groups and the cells that each reaches
set farthest 0
set reached [dict create]
foreach cell $cells {
  lassign $cell x y
  set farthest [expr {max($farthest, [spares::nearest $x $y])}]
  dict for {name point} $spares::points {
    lassign $point group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= $reach} {
      dict incr reached $name
    }
  }
}
set dbu $spares::dbu
puts [format "%-22s %9s %9s %6s" group x y cells]
dict for {name point} $spares::points {
  lassign $point x y
  puts [format "%-22s %9.2f %9.2f %6d" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[dict exists $reached $name] ? [dict get $reached $name] : 0}]]
}
set added [llength [get_cells spare_*]]
utl::info FLW 992 [format "spares: %d groups, %d cells, %.1f%% of %d standard cells, farthest cell %.2f um from a group" \
  [dict size $spares::points] $added [expr {100.0 * $added / [llength $cells]}] [llength $cells] \
  [expr {$farthest / double($dbu)}]]
