# worst setup at the slow corner and hold at the fast corner through each net of the change
set stream [open $::env(CHANGE_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream

proc worst {net side corner} {
    set paths [find_timing_paths -through $net -path_delay $side -corner $corner]
    if {![llength $paths]} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} {
        return none
    }
    return [format %.1f $slack]
}

foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        continue
    }
    puts "changed net $name [worst $net max slow] [worst $net min fast]"
}
