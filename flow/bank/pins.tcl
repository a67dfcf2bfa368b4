# every pin sits on the south edge, which faces the spine in the R0 copy. Drain pins come first from the west,
# then command status and init, the verdict, clock, reset and scan, and the request in doorbell bit order,
# so that the spine's buses reach their groups without crossing.
set pin_order {
    drn_valid drn_data drn_ready
    cmd_done cmd_status init_done
    vrd_valid vrd_port vrd_data
    clk rst_n scan_en scan_in scan_out
    req_ready req_valid req_command req_op req_malformed req_port
    req_queue req_qlocal req_peer req_domain req_function req_key req_pidx
}

proc bits_of {name} {
    set block [ord::get_db_block]
    set single [$block findBTerm $name]
    if {$single ne "NULL"} {
        return [list $name]
    }
    set found {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend found [list $index [$bterm getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# a name with no port is passed over; the count below makes sure that every port is placed once
set pins {}
foreach name $pin_order {
    lappend pins {*}[bits_of $name]
}
set port_count [llength [[ord::get_db_block] getBTerms]]
if {[llength $pins] != $port_count} {
    error "pins.tcl: [llength $pins] pins ordered, the bank has $port_count ports"
}

# M5 tracks lie at 0.012 + 0.048 n. Pins take every third track, in a row centred on the edge.
set track_pitch 0.048
set step [expr {3 * $track_pitch}]
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set span [expr {([llength $pins] - 1) * $step}]
if {$span > $die_width - 2 * $track_pitch} {
    error "pins.tcl: [llength $pins] pins need $span um of the $die_width um edge"
}
set first_track [expr {round((($die_width - $span) / 2 - 0.012) / $track_pitch)}]
set first_x [expr {0.012 + $first_track * $track_pitch}]
set index 0
foreach pin $pins {
    set x [expr {$first_x + $index * $step}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    incr index
}
