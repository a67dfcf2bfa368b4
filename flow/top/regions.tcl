source $::env(TOP_FLOW)/geometry.tcl

# Fences steer global placement only. The ingress fifos, the bank arbiters, the register port controller and
# the drain root go to the spine centre, so that grant and pop close in one cycle. The ingress and verdict
# registers of each port go to its quarter of the north strip and the egress registers to the south strip,
# all but the rows nearest the edge, which stay free for the port buffers. post_global_place.tcl takes the
# fences away again.
set dbu $geometry::dbu
set row $geometry::row_height
set halo $::env(BANK_HALO)
set port_band [expr {$::env(PORT_BAND_ROWS) * $row}]
set core_low $geometry::core_margin
set core_high [expr {$geometry::die_height - $geometry::core_margin}]
set core_left $geometry::core_margin
set core_right [expr {$geometry::die_width - $geometry::core_margin}]

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($geometry::dbu * $geometry::dbu)}]
  }
  return $area
}

proc fence_cells {name members box} {
  set dbu $geometry::dbu
  set region [odb::dbRegion_create $geometry::block $name]
  $region setRegionType INCLUSIVE
  lassign $box left low right high
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [cell_area $members]
  set room [expr {($right - $left) * ($high - $low)}]
  utl::info FLW 922 [format "fence %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name [llength $members] $area $room \
    [expr {100.0 * $area / $room}]]
}

proc fence {name pattern box} {
  set members {}
  foreach inst [$geometry::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 921 "fence $name: no cell matches $pattern"
  }
  fence_cells $name $members $box
}

set index {\\?\[\d+\\?\]}
set centre_pattern "^g_port${index}\\.u_ingress_fifo\\.|^u_request_xbar\\.g_bank${index}\\.u_arbiter\\.|^u_reg_port\\.|^u_drain_arbiter\\.u_root_arbiter\\."
set centre_area [cell_area [lmap inst [$geometry::block getInsts] {
  if {![regexp $centre_pattern [$inst getName]]} continue
  set inst
}]]
set low [expr {$geometry::spine_low + $halo}]
set high [expr {$geometry::spine_high - $halo}]
set width [expr {$centre_area / (($high - $low) * $::env(CENTRE_DENSITY))}]
set left [expr {$geometry::site_width * round(($geometry::die_width - $width) / 2.0 / $geometry::site_width)}]
fence spine_centre $centre_pattern [list $left $low [expr {$geometry::die_width - $left}] $high]

set quarter [expr {($core_right - $core_left) / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  fence north_port_$port "^g_port\\\\?\\\[${port}\\\\?\\\]\\.u_(ingress|verdict)_port\\." \
    [list [expr {$core_left + $port * $quarter}] [expr {$geometry::north_strip_low + $halo}] \
      [expr {$core_left + ($port + 1) * $quarter}] [expr {$core_high - $port_band}]]
}

fence south_ports {^u_egress_port\.} \
  [list $core_left [expr {$core_low + $port_band}] $core_right [expr {$geometry::south_strip_high - $halo}]]

# the receive stage keeps the channel to itself
lassign [geometry::receive_channel] channel_left channel_right
set region [odb::dbRegion_create $geometry::block receive_channel]
$region setRegionType EXCLUSIVE
foreach band [list [list $geometry::south_bank_y $geometry::spine_low] [list $geometry::north_bank_y $geometry::north_strip_low]] {
  lassign $band low high
  odb::dbBox_create $region [expr {round($channel_left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round($high * $dbu)}]
}
set group [odb::dbGroup_create $region receive_channel]
set members [lmap inst [$geometry::block getInsts] {
  if {![string match {u_rx_stage.*} [$inst getName]]} continue
  set inst
}]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 923 [format "fence receive_channel: %d cells, %.0f um2 in x %.3f to %.3f um" [llength $members] \
  [cell_area $members] $channel_left $channel_right]
