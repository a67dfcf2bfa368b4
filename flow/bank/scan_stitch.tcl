source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

set core [[ord::get_db_block] getCoreArea]
stitch_chain [scan_flops] scan_in scan_out [expr {([$core xMin] + [$core xMax]) / 2}]
