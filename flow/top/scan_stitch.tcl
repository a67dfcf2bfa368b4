source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

# Chains whose scan input drives nothing yet run through the top's flip-flops (the others are the banks').
# They take the flip-flops in equal shares, each share a slice of the die from west to east.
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

set flops [lsort -integer -index 0 [lmap inst [scan_flops] {list [lindex [flop_centre $inst] 0] $inst}]]
set share [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
set part 0
foreach chain $chains {
  set members [lrange $flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
  set west [lindex $members 0 0]
  set east [lindex $members end 0]
  stitch_chain [lmap member $members {lindex $member 1}] "scan_in\[$chain\]" "scan_out\[$chain\]" [expr {($west + $east) / 2}]
  incr part
}
