# The state RAM stands just above the south strip, so that the state unit beside it is near the request pins,
# and the key RAM ends one halo below the core's north edge. The rows between them form the middle strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc flush_east {inst} {
    global core site_width
    set sites [expr {([$core xMax] - [$core xMin] - [[$inst getMaster] getWidth]) / $site_width}]
    expr {[$core xMin] + $sites * $site_width}
}

proc microns {dbu_value} {
    expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend rams [[$inst getMaster] getName] $inst
    }
}
foreach master {fakeram_256x128 fakeregfile_128x64} {
    if {![dict exists $rams $master] || [llength [dict get $rams $master]] != 1} {
        error "macros.tcl: the bank must hold one $master"
    }
}
set key_ram [dict get $rams fakeram_256x128]
set state_ram [dict get $rams fakeregfile_128x64]

# the state RAM's halo starts on the row above the south strip
set state_y [expr {[$core yMin] + $::env(SOUTH_STRIP_ROWS) * $row_height + $halo_y}]
place_macro -macro_name [$state_ram getName] -location [list [microns [flush_east $state_ram]] [microns $state_y]] \
    -orientation R0

# the key RAM's halo ends on the core's north edge, on the row grid
set key_height [[$key_ram getMaster] getHeight]
set key_rows [expr {([$core yMax] - [$core yMin] - $halo_y - $key_height) / $row_height}]
set key_y [expr {[$core yMin] + $key_rows * $row_height}]
place_macro -macro_name [$key_ram getName] -location [list [microns [flush_east $key_ram]] [microns $key_y]] \
    -orientation R0

set middle_rows [expr {($key_y - $halo_y - ($state_y + [[$state_ram getMaster] getHeight] + $halo_y)) / $row_height}]
if {$middle_rows < 0} {
    error "macros.tcl: the RAMs overlap by [expr {-$middle_rows}] rows"
}
puts "macros.tcl: south strip of $::env(SOUTH_STRIP_ROWS) rows, middle strip of $middle_rows rows"

foreach inst [list $key_ram $state_ram] {
    $inst setPlacementStatus FIRM
}
