# spares keep the places of the first detailed placement from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Each RAM clock gate stands next to its RAM's clock pin, so that the gated net is a short wire that needs no
# buffer, and the gate's place in the tree sets the RAM's clock arrival (ram_clocks.tcl).
set block [ord::get_db_block]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set moved 0
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach ram_pin [$inst getITerms] {
        if {[[$ram_pin getMTerm] getName] ni {clk rclk wclk} || [$ram_pin getNet] eq "NULL"} continue
        set driver [[$ram_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set gate [$driver getInst]
        set pin [$ram_pin getBBox]
        set x [expr {[$pin xMin] - [[$gate getMaster] getWidth] - 2 * $site_width}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr moved
    }
}
detailed_placement
puts "pre_cts.tcl: $moved RAM clock gates next to their RAMs' clock pins"
