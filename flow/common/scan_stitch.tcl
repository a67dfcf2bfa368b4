# stitch_chain links the flip-flops in a U from the scan input: north through the west half of the region in
# bands of 8 rows, snaking in x, then south through the east half. SDFH has only QN, so every link inverts.
# Spare registers are in no chain: their scan pins stay tied until a metal change takes them.
proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set inst
    }
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_order {flops middle_x band} {
    set west {}
    set east {}
    foreach inst $flops {
        lassign [flop_centre $inst] x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        if {$x < $middle_x} {
            lappend west [list $row_band $along $inst]
        } else {
            lappend east [list $row_band [expr {-$along}] $inst]
        }
    }
    set north [lsort -integer -index 0 [lsort -integer -index 1 $west]]
    set south [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]]
    lmap entry [concat $north $south] {lindex $entry 2}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# take the constant that drives the port in the RTL off it, with the tie cell and any buffer behind it.
proc free_output {net} {
    set driver [driver_of $net]
    set emptied {}
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $inst
        set driver NULL
        foreach input $inputs {
            if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] <= 1} {
                set driver [driver_of $input]
                lappend emptied $input
            }
        }
    }
    foreach input $emptied {
        odb::dbNet_destroy $input
    }
}

proc stitch_chain {flops scan_in scan_out middle_x} {
    set block [ord::get_db_block]
    set band [expr {8 * 270 * [$block getDbUnitsPerMicron] / 1000}]
    set order [chain_order $flops $middle_x $band]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    set port_net [[$block findBTerm $scan_out] getNet]
    free_output $port_net
    # no brackets in the name, so that extracted parasitics map back to the netlist
    set buffer_name "[string map {\[ _ \] {}} $scan_out]_driver"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] $buffer_name]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [flop_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan_stitch.tcl: $scan_in to $scan_out through [llength $order] flip-flops"
}

# restitch_chain orders a stitched chain again once the clock tree is built, so that a link needs no hold delay.
# Flip-flops on one leaf clock net stay together, and the groups run from the latest clock arrival to the
# earliest, so that no link captures on a clock later than the one that launched it by more than one bin.
# Within a bin the next group, and within a group the next flip-flop, is the nearest, and the last bin ends
# next to the output port.
proc nearest_first {items position} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            lassign [lindex $item 0] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set position [lindex $item 0]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc clock_arrival {inst} {
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        utl::error FLW 980 "restitch: [$inst getName] has no clock arrival"
    }
    return $arrival
}

# the chain from its input port, link by link. Timing repair can put buffers or inverter pairs between two
# links, shared with functional loads, so each link is searched through single-input buffers and inverters.
# The search goes eight deep: in the derivative bank a link hung five deep in the buffer tree that repair built
# on a register output with 40 functional loads.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
}

proc next_link {net seen scan_out} {
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net path
        if {[llength $path] && $scan_out in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return [list port $path $net]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"
                    && ![string match spare_* [$inst getName]] && ![dict exists $seen [$inst getName]]} {
                return [list flop $path $inst]
            }
        }
        if {[llength $path] >= 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![repeater $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [concat $path [list $inst]]]
            }
        }
    }
    return {}
}

proc chain_links {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set repeaters {}
    set seen [dict create]
    while 1 {
        set link [next_link $net $seen $scan_out]
        if {$link eq ""} {
            utl::error FLW 983 "restitch: the chain from $scan_in ends at net [$net getName] after [llength $flops] flip-flops"
        }
        lassign $link kind path target
        lappend repeaters {*}$path
        if {$kind eq "port"} {
            return [list $flops $repeaters $target]
        }
        lappend flops $target
        dict set seen [$target getName] 1
        set net [[$target findITerm QN] getNet]
    }
}

proc restitch_chain {scan_in scan_out bin {end_window 0}} {
    set block [ord::get_db_block]
    lassign [chain_links $scan_in $scan_out] flops buffers last_net
    set expected [llength [scan_flops]]
    if {[llength $flops] != $expected} {
        utl::error FLW 981 "restitch: the chain from $scan_in holds [llength $flops] of $expected scan flip-flops"
    }

    # groups by leaf clock net, each with its earliest arrival
    set groups [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] [list [flop_centre $inst] $inst [clock_arrival $inst]]
    }
    set ranked {}
    dict for {net members} $groups {
        set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
        lappend ranked [list $earliest $net]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]

    set port [[$block findBTerm $scan_in] getBBox]
    set position [list [$port xMin] [$port yMin]]
    set port [[$block findBTerm $scan_out] getBBox]
    set out_position [list [$port xMin] [$port yMin]]

    # The chain ends on the group nearest the output pin among those clocked within the window of the earliest.
    # Ended on the earliest bin alone, the bank's chain ended 95 um from its pin and missed the output budget.
    set end_group ""
    if {$end_window > 0} {
        set earliest [lindex $ranked end 0]
        set best Inf
        foreach entry $ranked {
            if {[lindex $entry 0] > $earliest + $end_window} continue
            foreach member [dict get $groups [lindex $entry 1]] {
                lassign [lindex $member 0] x y
                set distance [expr {abs($x - [lindex $out_position 0]) + abs($y - [lindex $out_position 1])}]
                if {$distance < $best} {
                    set best $distance
                    set end_group $entry
                }
            }
        }
        set ranked [lsearch -all -inline -not -exact $ranked $end_group]
    }

    # bins from the latest arrival down, nearest group first within a bin
    set order {}
    while {[llength $ranked]} {
        set top [lindex $ranked 0 0]
        set bin_groups {}
        set rest {}
        foreach entry $ranked {
            if {[lindex $entry 0] > $top - $bin} {
                set members [dict get $groups [lindex $entry 1]]
                set xs [lmap member $members {lindex $member 0 0}]
                set ys [lmap member $members {lindex $member 0 1}]
                set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
                lappend bin_groups [list $centre [lindex $entry 1]]
            } else {
                lappend rest $entry
            }
        }
        set ranked $rest
        if {[llength $ranked]} {
            set bin_order [nearest_first $bin_groups $position]
        } else {
            # the last bin ends next to the output port
            set bin_order [lreverse [nearest_first $bin_groups $out_position]]
        }
        foreach group $bin_order {
            set members [dict get $groups [lindex $group 1]]
            if {[llength $ranked] || $group ne [lindex $bin_order end]} {
                set members [nearest_first $members $position]
            } else {
                set members [lreverse [nearest_first $members $out_position]]
            }
            foreach member $members {
                lappend order [lindex $member 1]
                set position [lindex $member 0]
            }
        }
    }
    if {$end_group ne ""} {
        foreach member [lreverse [nearest_first [dict get $groups [lindex $end_group 1]] $out_position]] {
            lappend order [lindex $member 1]
        }
    }

    # links again from the net that fed the first link; buffers left without a load go, with their nets
    set start_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_driver NULL
    foreach iterm [$last_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [$iterm getInst]
        }
    }
    if {$out_driver eq "NULL"} {
        utl::error FLW 982 "restitch: no buffer drives $scan_out"
    }
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $start_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    [$out_driver findITerm A] disconnect
    [$out_driver findITerm A] connect $previous
    lassign [flop_centre [lindex $order end]] x y
    $out_driver setLocation $x $y
    $out_driver setPlacementStatus PLACED

    set removed 1
    while {$removed} {
        set removed 0
        foreach buffer $buffers {
            if {$buffer eq $out_driver || [$buffer getName] eq ""} continue
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
            set buffers [lsearch -all -inline -not -exact $buffers $buffer]
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set removed 1
            break
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan_stitch.tcl: $scan_in to $scan_out restitched through [llength $order] flip-flops by clock arrival"
}
