source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

# Links between flip-flops behind different clock gates cross branches of the tree that part near its root,
# and each needed several hold buffers in scan shift. The top's chains therefore keep the flip-flops of one
# clock gate together: a gate's group is taken whole into one chain and stitched in one run, and the chain
# visits its groups in the common U order of their centres.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [$net getName]
}

rename chain_order location_order
proc chain_order {flops middle_x band} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_group $inst] $inst
  }
  set items {}
  set members [dict create]
  dict for {group insts} $groups {
    if {$group eq "" || [llength $insts] < 4} {
      foreach inst $insts {
        lappend items $inst
        dict set members $inst [list $inst]
      }
      continue
    }
    set ordered [location_order $insts $middle_x $band]
    set middle [lindex $ordered [expr {[llength $ordered] / 2}]]
    lappend items $middle
    dict set members $middle $ordered
  }
  set order {}
  foreach item [location_order $items $middle_x $band] {
    lappend order {*}[dict get $members $item]
  }
  return $order
}

# Chains whose scan input drives nothing yet run through the top's flip-flops (the others are the banks').
# They take the flip-flops in about equal shares, each share a slice of the die from west to east.
set block [ord::get_db_block]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chains $chain
    }
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan_stitch.tcl: no scan input is free for the top's chains"
}

# The U turns halfway between the slice's ends, or, with SCAN_TURN_AT_MEDIAN, at its middle flip-flop. A slice
# whose east half holds only north strip registers otherwise ends its chain at the north edge, far from its
# scan_out pin.
proc turn_x {members west east} {
  if {[info exists ::env(SCAN_TURN_AT_MEDIAN)] && $::env(SCAN_TURN_AT_MEDIAN)} {
    set xs [lsort -integer [lmap inst $members {lindex [flop_centre $inst] 0}]]
    return [lindex $xs [expr {[llength $xs] / 2}]]
  }
  expr {($west + $east) / 2}
}

# a gated group goes whole into the slice of its middle flip-flop
set units [dict create]
foreach inst [scan_flops] {
  set group [clock_group $inst]
  if {$group eq ""} {
    set group [$inst getName]
  }
  dict lappend units $group $inst
}
set placed {}
set total 0
dict for {group insts} $units {
  set xs [lsort -integer [lmap inst $insts {lindex [flop_centre $inst] 0}]]
  lappend placed [list [lindex $xs [expr {[llength $xs] / 2}]] $insts]
  incr total [llength $insts]
}
set part 0
set members {}
set west ""
set left $total
foreach unit [lsort -integer -index 0 $placed] {
  lassign $unit x insts
  if {$west eq ""} {
    set west $x
    set share [expr {$left / ([llength $chains] - $part)}]
  }
  lappend members {*}$insts
  incr left -[llength $insts]
  set east $x
  if {[llength $members] >= $share && $part < [llength $chains] - 1} {
    set chain [lindex $chains $part]
    stitch_chain $members "scan_in\[$chain\]" "scan_out\[$chain\]" [turn_x $members $west $east]
    set members {}
    set west ""
    incr part
  }
}
set chain [lindex $chains $part]
stitch_chain $members "scan_in\[$chain\]" "scan_out\[$chain\]" [turn_x $members $west $east]
