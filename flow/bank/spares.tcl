# key compare, the state read-modify-write loop, drain and admin port, each at the median of its unit's cells
set spare_anchors {
  key_compare {u_lookup.*} {}
  state_loop {u_state.*} {}
  drain {u_drain.*} {}
  admin {u_admin.*} {}
}
source [file join [file dirname [info script]] ../common/spares.tcl]
