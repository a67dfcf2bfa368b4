read_db $::env(DATABASE)
if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
}

# SLVT share of the standard cells, taps and fill aside
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $cells [expr {100.0 * $fast / max($cells, 1)}]]
