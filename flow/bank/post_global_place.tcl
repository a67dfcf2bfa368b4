source [file join [file dirname [info script]] scan_stitch.tcl]

# spares after the chain is stitched, so that no spare register joins it
source [file join [file dirname [info script]] spares.tcl]
