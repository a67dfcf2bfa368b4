foreach lib $::env(READ_CELL_LIBS) {
    read_liberty $lib
}
puts "== views"

foreach netlist $::env(READ_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(READ_TOP)
set ports {}
foreach port [get_ports *] {
    dict set ports [get_name $port] [get_property $port direction]
}
puts "netlist: [dict size $ports] ports, [llength [get_cells -hierarchical *]] instances"

# each timing view against the ports of the netlist; a bus stands beside its bits
foreach lib $::env(READ_VIEW_LIBS) {
    read_liberty $lib
}
set models [get_lib_cells */$::env(READ_TOP)]
if {[llength $models] != [llength $::env(READ_VIEW_LIBS)]} {
    error "[llength $models] timing views of $::env(READ_TOP) in [llength $::env(READ_VIEW_LIBS)] files"
}
foreach model $models {
    set pins 0
    foreach pin [get_lib_pins [get_full_name $model]/*] {
        set name [get_name $pin]
        if {![dict exists $ports $name]} {
            if {[llength [dict filter $ports key "$name\\\[*"]]} {
                continue
            }
            error "[get_full_name $model] has a pin $name that the netlist lacks"
        }
        if {[get_property $pin direction] ne [dict get $ports $name]} {
            error "$name is [get_property $pin direction] in [get_full_name $model] and [dict get $ports $name] in the netlist"
        }
        incr pins
    }
    if {$pins != [dict size $ports]} {
        error "[get_full_name $model] has $pins of the netlist's [dict size $ports] ports"
    }
    puts "timing view: [get_full_name $model], [llength [$model timing_arc_sets]] timing arcs"
}

# constraints of one mode, on the netlist's names
read_sdc $::env(READ_SDC)
puts "constraints: $::env(READ_SDC), [llength [all_clocks]] clock"

# parasitics of the top, and of the bank at each of its instances
read_spef $::env(READ_TOP_SPEF)
set banks [get_cells -hierarchical -filter "ref_name == $::env(READ_BANK)"]
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(READ_BANK_SPEF)
}
puts "parasitics: $::env(READ_TOP_SPEF), $::env(READ_BANK_SPEF) at [llength $banks] instances"
report_parasitic_annotation

# A driver without parasitics must have no load, such as a full adder's unused carry, which gets no wire. Any
# other driver without them is a routed net that the SPEF lost. Those without a load are counted by kind (level,
# spare or logic, cell, pin, and whether a net is attached) for the list that the views are held to.
set bank_names {}
foreach bank $banks {
    dict set bank_names [get_full_name $bank] 1
}
set unannotated_report [file join $::env(READ_WORK) unannotated_$::env(READ_SESSION).txt]
report_parasitic_annotation -report_unannotated > $unannotated_report
set report [open $unannotated_report]
set unloaded 0
set counted -1
set kinds {}
while {[gets $report line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
        set counted $found
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        if {$partial != 0} {
            error "$partial drivers are partially annotated in $unannotated_report"
        }
        continue
    }
    if {$line eq ""} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        error "unparsed line in $unannotated_report: $line"
    }
    set pin [get_pins [string map {\\ {}} $name]]
    if {[llength $pin] != 1} {
        error "unannotated driver $name is not a pin of the netlist"
    }
    set cell [get_cells -of_objects $pin]
    set path [split [get_full_name $cell] /]
    set level [expr {[dict exists $bank_names [lindex $path 0]] ? $::env(READ_BANK) : $::env(READ_TOP)}]
    set role [expr {[string match spare_* [lindex $path end]] ? "spare" : "logic"}]
    set kind [list $level $role [get_property $cell ref_name] [lindex [split [get_full_name $pin] /] end]]

    # an output left unconnected has no net and so no load
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        dict incr kinds [concat $kind unconnected]
        incr unloaded
        continue
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads != 0} {
        error "net [get_full_name $net] drives $loads loads and has no parasitics"
    }
    dict incr kinds [concat $kind no_load]
    incr unloaded
}
close $report
if {$counted < 0 || $unloaded != $counted} {
    error "read $unloaded of the $counted unannotated drivers in $unannotated_report"
}
set kinds_file [open [file join $::env(READ_WORK) unloaded_$::env(READ_SESSION).txt] w]
foreach kind [lsort [dict keys $kinds]] {
    puts $kinds_file "[join $kind { }] [dict get $kinds $kind]"
}
close $kinds_file
puts "parasitics: $unloaded drivers without parasitics in [dict size $kinds] kinds, none with a load"
puts "READ VIEWS PASS"
