# the key RAM lies in the south part, flush with the core's east edge, with its pins on its west side facing
# the logic column: read data at its south (spine) end, address at its north end. The state RAM sits north
# of it, flush east too. The gap between them lets the state RAM's lowest pins be reached on M4 without
# crowding the key RAM's obstruction.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set ram_gap 0.576

proc macro_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $master_name, expected one"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flush_east_x {inst} {
    global core site_width
    set width [microns [[$inst getMaster] getWidth]]
    set core_left [microns [$core xMin]]
    set sites [expr {int(([microns [$core xMax]] - $width - $core_left) / $site_width)}]
    expr {$core_left + $sites * $site_width}
}

set key_ram [macro_of fakeram_256x128]
set state_ram [macro_of fakeregfile_128x64]

# the state RAM ends one halo below the core's north edge, and the south strip takes the whole rows that the
# stack leaves
set key_height [microns [[$key_ram getMaster] getHeight]]
set state_height [microns [[$state_ram getMaster] getHeight]]
set stack_low [expr {[microns [$core yMax]] - $::env(MACRO_ROWS_HALO_Y) - $state_height - $ram_gap - $key_height}]
set south_strip_rows [expr {int(($stack_low - [microns [$core yMin]]) / $row_height)}]
set key_y [expr {[microns [$core yMin]] + $south_strip_rows * $row_height}]
puts "macros.tcl: south strip of $south_strip_rows rows"
place_macro -macro_name [$key_ram getName] -location [list [flush_east_x $key_ram] $key_y] -orientation R0

set state_y [expr {$key_y + $key_height + $ram_gap}]
place_macro -macro_name [$state_ram getName] -location [list [flush_east_x $state_ram] $state_y] -orientation R0

foreach inst [list $key_ram $state_ram] {
    $inst setPlacementStatus FIRM
}
