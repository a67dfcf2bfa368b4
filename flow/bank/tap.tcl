cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows beside the key RAM are about 7 um long, and the tap command leaves rows under 14 um without a tap.
# taps are therefore placed by hand: one at the west end of every row, and one at the east end of rows
# longer than the tap reach, so that no cell lies more than 30 um from a tap.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr {14 * [$block getDbUnitsPerMicron]}]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set places [list [$box xMin]]
    if {[$box xMax] - [$box xMin] > $reach} {
        set site_width [[$row getSite] getWidth]
        set last [expr {(([$box xMax] - $tap_width - [$box xMin]) / $site_width) * $site_width + [$box xMin]}]
        lappend places $last
    }
    foreach x $places {
        set tap [odb::dbInst_create $block $tap_master "TAP_$count"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr count
    }
}
puts "tap.tcl: $count taps in [llength [$block getRows]] rows"
