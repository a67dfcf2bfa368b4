# worst setup at the slow corner and hold at the fast corner through each net of the change, and through
# the pins of each pattern of CHANGE_PINS
proc worst {through side corner} {
    set paths [find_timing_paths -through $through -path_delay $side -corner $corner]
    if {![llength $paths]} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} {
        return none
    }
    return [format %.1f $slack]
}

if {[file exists $::env(CHANGE_NETS)]} {
    set stream [open $::env(CHANGE_NETS)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    foreach name $names {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {$net ne ""} {
            puts "changed net:$name [worst $net max slow] [worst $net min fast]"
        }
    }
}

foreach pattern $::env(CHANGE_PINS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
        puts "changed pins:$pattern [worst $pins max slow] [worst $pins min fast]"
    } else {
        puts "changed pins:$pattern absent absent"
    }
}
