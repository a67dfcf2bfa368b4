# the platform gives M8 and M9 no resistance, and the drop analysis of the report stops without it
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The scan stitch names each chain's output buffer after its port, brackets and all, and sign-off's parasitics
# did not map such names back to the netlist, so both nets of each buffer went unannotated. The buffers are
# renamed here, after routing, which leaves the layout as it is.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_out\[(\d+)\]_driver$} [$inst getName] -> chain]} {
    $inst rename "scan_out_${chain}_driver"
  }
}
