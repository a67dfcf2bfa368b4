# the RAMs have a typical view only, as in the bank's own constraints
set ram_views [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $ram_views] != 2} {
    flat_fail [list "the RAMs' Liberty views were not read"]
}
set_timing_derate -early -cell_delay 0.90 $ram_views
set_timing_derate -late -cell_delay 1.10 $ram_views
