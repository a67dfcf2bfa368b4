# the change file's vocabulary
set changed_nets [dict create]
set cut_nets [dict create]
set taken {}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_pin_distance {net point} {
    set best inf
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [location [$iterm getInst]] $point])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set best [expr {min($best, [distance [list [$box xMin] [$box yMin]] $point])}]
    }
    return $best
}

proc mark {net} {
    if {$net ne "NULL"} {
        dict set ::changed_nets [$net getName] $net
    }
}

proc find_iterm {ref} {
    set cut [string last / $ref]
    set inst [$::block findInst [string range $ref 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "change: no instance in $ref"
    }
    set iterm [$inst findITerm [string range $ref [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 981 "change: no pin in $ref"
    }
    return $iterm
}

# the net on an output pin may have been split by buffers: the copy with a pin nearest to the spare
# is taken, so that the new load hangs on a short wire
proc copies {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[copies [$output getNet]]
                }
            }
        }
    }
    return $nets
}

proc resolve {operand point} {
    if {[string first / $operand] < 0} {
        set net [$::block findNet $operand]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $operand]
            $net setSigType SIGNAL
        }
        return $net
    }
    set iterm [find_iterm $operand]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 982 "change: $operand is not connected"
    }
    if {[$iterm isOutputSignal]} {
        set best $net
        foreach copy [copies $net] {
            if {[nearest_pin_distance $copy $point] < [nearest_pin_distance $best $point]} {
                set best $copy
            }
        }
        set net $best
    }
    return $net
}

# spares and their tie nets are dont_touch, so that no repair changes them; the hold is lifted for the
# reconnection alone
proc attach {iterm net} {
    set old [$iterm getNet]
    mark $old
    if {$old ne "NULL"} {
        dict set ::cut_nets [$old getName] 1
    }
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    if {$held} {
        $old setDoNotTouch 1
    }
    $iterm connect $net
    mark $net
}

proc take {spare} {
    set inst [$::block findInst $spare]
    if {$inst eq "NULL" || ![string match spare_* $spare]} {
        utl::error FLW 983 "change: no spare $spare"
    }
    if {[lsearch -exact $::taken $spare] >= 0} {
        utl::error FLW 984 "change: $spare is taken twice"
    }
    lappend ::taken $spare
    $inst setDoNotTouch 0
    return $inst
}

# gate SPARE PIN NET ...: NET is INSTANCE/PIN for the signal on that pin, or the name of a new net
proc gate {spare args} {
    set inst [take $spare]
    set point [location $inst]
    foreach {pin operand} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 985 "change: $spare has no pin $pin"
        }
        attach $iterm [resolve $operand $point]
    }
}

# rewire INSTANCE/PIN NET: the pin leaves its net for another
proc rewire {ref operand} {
    set iterm [find_iterm $ref]
    attach $iterm [resolve $operand [location [$iterm getInst]]]
}

proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# leaf nets of the register tree that no clock gate lies ahead of, in the clock's own phase: the tree builder
# may drive a level with an inverter pair, so inverters are followed and counted
proc ungated_leaves {} {
    set leaves {}
    set front [list [list [[$::block findBTerm $::env(CHANGE_CLOCK)] getNet] 0]]
    while {[llength $front]} {
        lassign [lindex $front 0] net inverted
        set front [lrange $front 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
                continue
            }
            if {[string match BUF* $master]} {
                set next $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set next [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [list [$output getNet] $next]
                }
            }
        }
        if {$sinks && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_net {nets point} {
    set best NULL
    set best_distance inf
    foreach net $nets {
        set here [nearest_pin_distance $net $point]
        if {$here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    return $best
}

# register SPARE ?-name NAME? D NET QN NET: clock from the nearest ungated leaf, scan enable from the
# nearest register's, and the spare goes into the chain just ahead of the nearest register
proc register {spare args} {
    set name ""
    if {[lindex $args 0] eq "-name"} {
        set name [lindex $args 1]
        set args [lrange $args 2 end]
    }
    set inst [take $spare]
    set point [location $inst]
    foreach {pin operand} $args {
        attach [$inst findITerm $pin] [resolve $operand $point]
    }
    attach [$inst findITerm CLK] [nearest_net [ungated_leaves] $point]

    set next NULL
    set next_distance inf
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![is_register $other] || [string match spare_* [$other getName]]} {
            continue
        }
        set here [distance [location $other] $point]
        if {$here < $next_distance} {
            set next $other
            set next_distance $here
        }
    }
    attach [$inst findITerm SE] [[$next findITerm SE] getNet]
    set link [[$next findITerm SI] getNet]
    attach [$inst findITerm SI] $link
    attach [$next findITerm SI] [[$inst findITerm QN] getNet]
    utl::info FLW 973 "change: $spare, clock [[[$inst findITerm CLK] getNet] getName],\
        scan between [$link getName] and [$next getName]"
    if {$name ne ""} {
        $inst rename $name
    }
}

# each net's wiring in DEF text, special nets under their own key, names without escapes
proc wiring {file} {
    set wires [dict create]
    set stream [open $file]
    set section ""
    set name ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
            continue
        }
        if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq ""} {
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set name [list $section [string map {\\ ""} $name]]
        }
        dict append wires $name "$line\n"
    }
    close $stream
    return $wires
}

proc places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc markers {file} {
    set count 0
    if {[file exists $file]} {
        set report [open $file]
        foreach line [split [read $report] "\n"] {
            if {[string match "*violation type:*" $line]} {
                incr count
            }
        }
        close $report
    }
    return $count
}

set stage_start [clock milliseconds]
read_db $::env(CHANGE_BASE)
set block [ord::get_db_block]
set work $::env(CHANGE_WORK)
file mkdir $work
write_def $work/before.def
set places_before [places]
set faults_before [check_wiring]

# connections
global_route -start_incremental
source $::env(CHANGE_FILE)
foreach spare $taken {
    [$block findInst $spare] setDoNotTouch 1
}

# a net that lost a pin is routed anew, and one that only gained a pin keeps its wires and gets a
# branch, so that a clock leaf keeps the arrival of its other registers
set removed 0
foreach net [dict values $changed_nets] {
    if {[$net getSigType] in {POWER GROUND}} {
        utl::error FLW 986 "change: supply net [$net getName] touched"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
        incr removed
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $cut_nets [$net getName]]} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 974 "change: [llength $taken] spares taken, [dict size $changed_nets] nets to route, $removed emptied"
set taken_file [open $work/taken_spares.txt w]
puts $taken_file [join [lsort $taken] "\n"]
close $taken_file
set changed_file [open $work/changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed_nets]] "\n"]
close $changed_file

# routing of the changed nets alone
set route_start [clock milliseconds]
global_route -end_incremental

# the router moves wires of neighbouring nets to make room: every other signal net is made special for
# the route, so that its wires stand as fixed shapes, and regular again afterwards
set held {}
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        $net setSpecial
        lappend held $net
    }
}
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $work/route_drc.rpt -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
foreach net $held {
    $net clearSpecial
}

# the whole design checked again once the held nets are regular
detailed_route -check_only -output_drc $work/check_drc.rpt
set markers [expr {[markers $work/route_drc.rpt] + [markers $work/check_drc.rpt]}]
set faults [expr {[check_wiring] - $faults_before}]
utl::info FLW 975 "change: routed in $route_seconds s, $markers router violations, $faults new wiring faults"

# every other net keeps its wiring, supply straps included
write_def $work/after.def
set before [wiring $work/before.def]
set after [wiring $work/after.def]
set plain [dict create]
foreach name [dict keys $changed_nets] {
    dict set plain [string map {\\ ""} $name] 1
}
set moved {}
dict for {key text} $before {
    lassign $key section name
    if {$section eq "NETS" && [dict exists $plain $name]} {
        continue
    }
    if {![dict exists $after $key] || [dict get $after $key] ne $text} {
        lappend moved $key
    }
}
dict for {key text} $after {
    if {![dict exists $before $key] && ![dict exists $plain [lindex $key 1]]} {
        lappend moved $key
    }
}
set moved_file [open $work/moved_nets.txt w]
puts $moved_file [join $moved "\n"]
close $moved_file
utl::info FLW 976 "change: [llength $moved] other nets with other wiring (moved_nets.txt)"

# every cell, fill included, where it was
set shifted 0
set places_after [places]
dict for {inst place} $places_before {
    if {![dict exists $places_after $inst] || [dict get $places_after $inst] ne $place} {
        incr shifted
    }
}
incr shifted [expr {[dict size $places_after] - [dict size $places_before]}]
utl::info FLW 979 "change: $shifted cells added, removed or moved"

utl::info FLW 977 "change: stage took [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
if {$markers > 0 || $faults > 0 || [llength $moved] > 0 || $shifted > 0} {
    utl::error FLW 978 "change: $markers router violations, $faults new wiring faults, [llength $moved] other nets moved,\
        $shifted cells moved"
}

global_connect
check_placement
write_db $::env(CHANGE_OUT)
