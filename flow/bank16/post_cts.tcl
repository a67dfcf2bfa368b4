# request stage clocked late
# The bank input register takes its request from the pins, and its input budget counts from the mean clock
# arrival, while the built tree clocks this gated group early. The window between the request's minimum and
# maximum budgets leaves little room on either side, so the group is moved to REQUEST_CLOCK_LAG after the
# registers' median: its clock gate takes its clock through a buffer of its own, from the tree level and of
# the buffer cell that give the earliest arrival at or after that. The register launches only to stage 4 and
# to the RAM addresses, which keep a cycle of slack.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# median of the registers' latest clock arrivals
proc median_arrival {insts} {
    set arrivals {}
    foreach inst $insts {
        set pin "[$inst getName]/CLK"
        lappend arrivals [get_property [sta::find_pin $pin] arrival_max_rise]
        if {[lindex $arrivals end] in {"" INF}} {
            utl::error FLW 987 "request clock: $pin has no clock arrival"
        }
    }
    lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]
}

set block [ord::get_db_block]
set gate [$block findInst $::env(REQUEST_CLOCK_GATE)]
if {$gate eq "NULL"} {
    utl::error FLW 988 "request clock: no $::env(REQUEST_CLOCK_GATE)"
}
set registers {}
set members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend registers $inst
}
set gated_net [[$gate findITerm GCLK] getNet]
foreach inst $registers {
    set clock_net [[$inst findITerm CLK] getNet]
    while {$clock_net ne $gated_net} {
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set clock_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$clock_net eq $gated_net} {
        lappend members $inst
    }
}
set target [expr {[median_arrival $registers] + $::env(REQUEST_CLOCK_LAG)}]

# the tree levels above the gate, from its own net up to the one the clock port drives
set taps {}
set net [[$gate findITerm CLK] getNet]
while {![llength [$net getBTerms]]} {
    lappend taps $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
}

set name "[string map {. _} [$gate getName]]_late"
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(REQUEST_CLOCK_BUFFERS) 0]] $name]
set late_net [odb::dbNet_create $block "${name}_net"]
$late_net setSigType CLOCK
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $late_net
[$buffer findITerm Y] connect $late_net
lassign [$gate getLocation] x y
$buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
$buffer setPlacementStatus PLACED

# the earliest choice at or after the target, else the latest
set choices {}
foreach tap $taps {
    foreach cell $::env(REQUEST_CLOCK_BUFFERS) {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        lappend choices [list [median_arrival $members] $tap $cell]
    }
}
set choices [lsort -real -index 0 $choices]
set best [lindex $choices end]
foreach choice $choices {
    if {[lindex $choice 0] >= $target} {
        set best $choice
        break
    }
}
lassign $best arrival tap cell
$buffer swapMaster [[ord::get_db] findMaster $cell]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $tap
estimate_parasitics -placement
puts [format "post_cts.tcl: %d registers behind %s through a %s from %s, median %.1f ps against %.1f" \
    [llength $members] [$gate getName] $cell [$tap getName] $arrival $target]

source [file join [file dirname [info script]] .. bank post_cts.tcl]
