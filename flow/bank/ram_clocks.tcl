# Each RAM clock gate gets a clock buffer of its own beside it, and the buffer's input is taken from the level
# of the built tree that brings the RAM's clock pin closest to the registers' median arrival less
# RAM_CLOCK_LEAD. A RAM clocked that much ahead of the registers that feed it meets the RAM's 50 ps input hold
# time without hold buffers, and its read data, 218 ps after its clock, leaves earlier. The buffer keeps the
# long wire from the tap off the gate's clock pin.
proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        utl::error FLW 985 "ram clocks: $name has no clock arrival"
    }
    return $arrival
}

proc pin_slew {iterm} {
    get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# the nets above a clock net, from its own up to the root
proc tree_nets {net} {
    set nets [list $net]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

proc ram_gate {ram_pin} {
    foreach net [tree_nets [$ram_pin getNet]] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return NULL
}

proc tap_ram_clock {gate ram_pin target} {
    set block [ord::get_db_block]
    set gate_clock [$gate findITerm CLK]
    # the clock port's own net stays as it is, since the top drives it
    set taps [lmap net [tree_nets [$gate_clock getNet]] {
        if {[llength [$net getBTerms]]} continue
        set net
    }]

    # the gate's own buffer, beside it
    set name "[string map {. _} [$gate getName]]_tap"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $gate_clock disconnect
    $gate_clock connect $net
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED

    set best [lindex $taps 0]
    set best_error Inf
    foreach tap $taps {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set arrival [pin_arrival $ram_pin]
        set error [expr {abs($arrival - $target)}]
        set slew [pin_slew $input]
        puts [format "ram_clocks.tcl:   %s on %s: %.1f ps, slew %.1f ps at the buffer" [$gate getName] [$tap getName] $arrival $slew]
        if {$error < $best_error && $slew <= $::env(RAM_CLOCK_SLEW)} {
            set best $tap
            set best_error $error
        }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "ram_clocks.tcl: %s on %s, %.1f ps against %.1f, slew %.1f ps at the gate" \
        [[$ram_pin getInst] getName]/[[$ram_pin getMTerm] getName] [$best getName] [pin_arrival $ram_pin] $target \
        [pin_slew $gate_clock]]
}

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers [pin_arrival [$inst findITerm CLK]]
    }
}
set target [expr {[median $registers] - $::env(RAM_CLOCK_LEAD)}]

foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach ram_pin [$inst getITerms] {
        if {[[$ram_pin getMTerm] getName] ni {clk rclk wclk} || [$ram_pin getNet] eq "NULL"} continue
        set gate [ram_gate $ram_pin]
        if {$gate eq "NULL"} {
            utl::error FLW 986 "ram clocks: no clock gate drives [$inst getName]/[[$ram_pin getMTerm] getName]"
        }
        tap_ram_clock $gate $ram_pin $target
    }
}
