# stitch_chain links the flip-flops in a U from the scan input: north through the west half of the region in
# bands of 8 rows, snaking in x, then south through the east half. SDFH has only QN, so every link inverts.
proc scan_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
