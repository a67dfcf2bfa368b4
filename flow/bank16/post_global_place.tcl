# input port buffers
# Timing-driven global placement drops the buffer of an input whose path to the bank input register is
# critical, while sign-off wants a buffer at every port that switches. Such an input gets a buffer of the
# port buffers' cell again, at its pin, and every input port buffer is dont_touch from here on.
set block [ord::get_db_block]
set clock_ports [lmap pin [get_property [all_clocks] sources] {get_full_name $pin}]
set buffer_cell ""
set bare {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set loads [$net getITerms]
    set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        set buffer_cell [[$inst getMaster] getName]
        set_dont_touch [$inst getName]
    } else {
        lappend bare $bterm
    }
}
if {$buffer_cell eq "" && [llength $bare]} {
    error "post_global_place.tcl: no input port keeps a buffer"
}
foreach bterm $bare {
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set y [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [$bterm getName] -location [list $x $y] \
        -buffer_name input_$name -net_name input_$name]
    set_dont_touch $buffer
}
puts "post_global_place.tcl: [llength $bare] input ports buffered again with $buffer_cell"

source [file join [file dirname [info script]] .. bank scan_stitch.tcl]

# RAM clock gates
# The key RAM's clock pin is at its north end, 150 um from the pins. Its gate goes beside the pin here rather
# than at the clock tree stage, so that the spare groups, which are placed before the tree, cover it too.
source [file join [file dirname [info script]] .. bank pre_cts.tcl]
