proc first_pin {inst names} {
  foreach name $names {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

proc clock_input {inst} {
  first_pin $inst {CLK A}
}

proc clock_output {inst} {
  first_pin $inst {GCLK Y}
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}

# the registers whose arrivals make the mean of the port budgets
proc mean_registers {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [[$inst getMaster] isBlock] || [clock_source $inst] eq "NULL"
        || [string match spare_* [$inst getName]]} continue
    set inst
  }
}

proc clock_source {inst} {
  set net [[clock_input $inst] getNet]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        return [$pin getInst]
      }
    }
  }
  return NULL
}

proc clock_loads {inst} {
  lmap pin [[[clock_output $inst] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    $pin getInst
  }
}

# midway between the early and the late arrival, as the port budgets take it
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins [$pin getName /]]}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 961 "no clock arrival at [$pin getName /]"
  }
  expr {($early + $late) / 2}
}

proc move_clock {pin net} {
  $pin disconnect
  $pin connect $net
}

# a copy of a clock buffer beside it, driven from tap, takes over the given load pins
proc copy_clock_cell {cell tap loads} {
  set block [ord::get_db_block]
  set name "[$cell getName]_early"
  set copy [odb::dbInst_create $block [$cell getMaster] $name]
  # a net of its own name, since a net and a cell of one name break the netlist for other tools
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [clock_input $copy] connect $tap
  [clock_output $copy] connect $net
  $copy setLocation {*}[$cell getLocation]
  $copy setPlacementStatus PLACED
  foreach pin $loads {
    move_clock $pin $net
  }
  return $copy
}

set block [ord::get_db_block]
set members [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  foreach pattern $::env(EARLY_CLOCK_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      dict set members $inst 1
    }
  }
}
if {![dict size $members]} {
  utl::error FLW 960 "early clock: no register matches EARLY_CLOCK_REGISTERS"
}

# arrivals of the tree as built, at SS
set built [dict create]
foreach inst [$block getInsts] {
  set output [clock_output $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict set built $inst [clock_arrival $output slow]
  }
}
foreach inst [dict keys $members] {
  dict set built $inst [clock_arrival [$inst findITerm CLK] slow]
}
if {[info exists ::env(EARLY_CLOCK_MEAN_LIMIT)]} {
  set total 0.0
  set registers [mean_registers]
  foreach inst $registers {
    set total [expr {$total + [clock_arrival [$inst findITerm CLK] slow]}]
  }
  set built_mean [expr {$total / [llength $registers]}]
}
set touched [dict create]

# a leaf that also clocks other registers keeps them, and a copy beside it takes the members
set leaves [dict create]
foreach inst [dict keys $members] {
  set leaf [clock_source $inst]
  if {$leaf ne "NULL"} {
    dict lappend leaves $leaf [$inst findITerm CLK]
  }
}
foreach leaf [dict keys $leaves] {
  set pins [dict get $leaves $leaf]
  if {[llength [clock_loads $leaf]] == [llength $pins]} {
    continue
  }
  dict unset leaves $leaf
  if {[$leaf findITerm GCLK] ne "NULL"} {
    utl::info FLW 966 "early clock: [$leaf getName] gates other registers too and keeps its clock"
    continue
  }
  dict set touched $leaf 1
  dict set leaves [copy_clock_cell $leaf [[clock_input $leaf] getNet] $pins] $pins
}

# Each parent of member leaves takes its clock from higher up the tree, skipping the stages above it whose delay
# comes nearest the lead aimed at, and at most 15 ps over it, which sizing takes back. At 10 ps the leaf above
# two of the ingress data gates, whose one stage above takes 38.5 ps at SS, kept its place. A parent that also drives
# other leaves keeps them, and a copy of it takes the member leaves. A gate cannot be sized, so it skips only
# stages that stay within 8 ps of the aim: held to 3 ps, three of the four ingress data gates found no stage on
# the tree of release 1.2, and their 384 doorbell bits took two hold buffers each.
set lead_aim $::env(EARLY_CLOCK_LEAD)
set parents [dict create]
foreach leaf [dict keys $leaves] {
  dict lappend parents [clock_source $leaf] $leaf
}

# With EARLY_CLOCK_MEAN_LIMIT no member may lead the mean arrival by more than that limit, so a parent whose
# registers already lead the mean aims at as much less. On the 16-bank tree the receive rows in the upper half of
# the south bank row led the mean by 15 ps before the move, and 37 ps after it, outside the window of 35.45 ps.
set aims [dict create]
foreach parent [dict keys $parents] {
  set aim $lead_aim
  if {[info exists built_mean]} {
    foreach leaf [dict get $parents $parent] {
      foreach inst [clock_loads $leaf] {
        if {[dict exists $members $inst]} {
          set aim [expr {min($aim, $::env(EARLY_CLOCK_MEAN_LIMIT) + [dict get $built $inst] - $built_mean)}]
        }
      }
    }
  }
  dict set aims $parent $aim
}
set plan {}
foreach parent [dict keys $parents] {
  if {$parent eq "NULL" || [set above [clock_source $parent]] eq "NULL"} {
    continue
  }
  set gate [expr {[$parent findITerm GCLK] ne "NULL"}]
  set whole [expr {[llength [clock_loads $parent]] == [llength [dict get $parents $parent]]}]
  if {$gate && !$whole} {
    utl::info FLW 966 "early clock: [$parent getName] gates other registers too and keeps its clock"
    continue
  }
  set aim [dict get $aims $parent]
  set tap ""
  set lead 0.0
  set stage $above
  while {[set driver [clock_source $stage]] ne "NULL"} {
    set next [expr {[dict get $built $above] - [dict get $built $driver]}]
    if {$next > $aim + ($gate ? 8.0 : 15.0) || abs($next - $aim) > abs($lead - $aim)} {
      break
    }
    set tap $stage
    set tap_driver $driver
    set lead $next
    set stage $driver
  }
  if {$tap ne ""} {
    lappend plan $parent $above $tap $tap_driver $whole $lead $aim
  }
}
set lifted {}
foreach {parent above tap tap_driver whole lead aim} $plan {
  set net [[clock_input $tap] getNet]
  set member_leaves [dict get $parents $parent]
  dict set touched $tap_driver 1
  if {$whole} {
    dict set touched $above 1
    move_clock [clock_input $parent] $net
    set cell $parent
  } else {
    dict set touched $parent 1
    set cell [copy_clock_cell $parent $net [lmap leaf $member_leaves { clock_input $leaf }]]
  }
  set register [lindex [clock_loads [lindex $member_leaves 0]] 0]
  lappend lifted $cell $register [expr {min($lead, $aim)}]
  utl::info FLW 963 [format "early clock: %d leaves of %s skip %.1f ps of the tree" [llength $member_leaves] \
    [$parent getName] $lead]
}

# clock buffers left without loads
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    set output [clock_output $inst]
    if {$output eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict unset touched $inst
      if {[set driver [clock_source $inst]] ne "NULL" && [dict exists $built $driver]} {
        dict set touched $driver 1
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set idle 1
    }
  }
}

# Buffers whose load changed are sized again to their former arrival, from the root down, so that the rest of
# the tree keeps its balance. Then each lifted buffer is sized so that its leaves lead by the aim. The sizes are
# those that the tree builder used.
proc size_to {inst pin aim sizes} {
  set best [$inst getMaster]
  set best_error [expr {abs([clock_arrival $pin slow] - $aim)}]
  if {$best_error >= 1.0} {
    foreach master $sizes {
      $inst swapMaster $master
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $pin slow] - $aim)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $inst swapMaster $best
    estimate_parasitics -placement
  }
  return $best_error
}

estimate_parasitics -placement
set sizes [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    dict set sizes [$inst getMaster] [[$inst getMaster] getWidth]
  }
}
set sizes [dict keys [lsort -integer -stride 2 -index 1 $sizes]]
foreach entry [lsort -real -index 1 [lmap inst [dict keys $touched] { list $inst [dict get $built $inst] }]] {
  set inst [lindex $entry 0]
  if {[$inst findITerm GCLK] eq "NULL"} {
    size_to $inst [clock_output $inst] [dict get $built $inst] $sizes
  }
}
foreach {cell register lead} $lifted {
  set pin [$register findITerm CLK]
  if {[$cell findITerm GCLK] eq "NULL"} {
    size_to $cell $pin [expr {[dict get $built $register] - $lead}] $sizes
  }
  utl::info FLW 964 [format "early clock: registers below %s (%s) %.1f ps ahead of the tree as built" \
    [$cell getName] [[$cell getMaster] getName] [expr {[dict get $built $register] - [clock_arrival $pin slow]}]]
}

# members' arrivals against the mean of every register
foreach corner {slow fast} {
  set total 0.0
  set count 0
  set offsets {}
  foreach inst [mean_registers] {
    set time [clock_arrival [$inst findITerm CLK] $corner]
    set total [expr {$total + $time}]
    incr count
    if {[dict exists $members $inst]} {
      lappend offsets $time
    }
  }
  set mean [expr {$total / $count}]
  set offsets [lsort -real [lmap time $offsets { expr {$time - $mean} }]]
  utl::info FLW 967 [format "early clock: %d members at %s, %.1f to %.1f ps from the mean of %d registers (%.1f ps)" \
    [llength $offsets] $corner [lindex $offsets 0] [lindex $offsets end] $count $mean]
}
