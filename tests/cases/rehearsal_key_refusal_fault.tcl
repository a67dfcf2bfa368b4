# deliberate test bug: the key refusal change, the wires of a net that the change does not touch removed, and
# an unused spare moved by one site
source [file join [file dirname [info script]] rehearsal_key_refusal.tcl]
set neighbour [[find_iterm {u_admin.cmd_status[0]$_SDFFE_PP0P_/D}] getNet]
odb::dbWire_destroy [$neighbour getWire]
set unused [$::block findInst spare_cover_3_tiehi]
$unused setPlacementStatus PLACED
lassign [$unused getLocation] x y
$unused setLocation [expr {$x + 54}] $y
