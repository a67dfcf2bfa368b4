source $::env(TOP_FLOW)/geometry.tcl

set core_left $geometry::core_margin
set core_right [expr {$geometry::die_width - $geometry::core_margin}]
set core_high [expr {$geometry::die_height - $geometry::core_margin}]
set spine [list $core_left $geometry::spine_low $core_right $geometry::spine_high]
set north_strip [list $core_left $geometry::north_strip_low $core_right $core_high]
set south_strip [list $core_left $geometry::core_margin $core_right $geometry::south_strip_high]
lassign [geometry::receive_channel] channel_left channel_right
set south_channel [list $channel_left $geometry::south_bank_y $channel_right $geometry::spine_low]
set north_channel [list $channel_left $geometry::north_bank_y $channel_right $geometry::north_strip_low]

# The register port's logic is placed in the spine centre, so in the south strip it has only the buffers of its
# ports, and those stand for it there.
set register_port {u_reg_port.*}
foreach bterm [$geometry::block getBTerms] {
  if {![string match reg_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    lappend register_port [[$iterm getInst] getName]
  }
}

set spare_anchors [list \
  spine_request_xbar {u_request_xbar.*} $spine \
  spine_response_xbar {u_response_xbar.*} $spine \
  receive_south {u_rx_stage.*} $south_channel \
  receive_north {u_rx_stage.*} $north_channel \
  north_ingress {g_port*.u_ingress_port.*} $north_strip \
  north_verdict {*u_verdict_port.*} $north_strip \
  south_drain {u_egress_port.* u_drain_arbiter.*} $south_strip \
  south_reg_port $register_port $south_strip]
source [file join [file dirname [info script]] ../common/spares.tcl]
