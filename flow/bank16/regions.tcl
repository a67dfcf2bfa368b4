set block [ord::get_db_block]
set core [$block getCoreArea]

proc group_region {name boxes members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region ${name}_group]
    foreach inst $members {
        $group addInst $inst
    }
    if {![llength $members]} {
        error "regions.tcl: no cell for $name"
    }
    puts "regions.tcl: [llength $members] cells in $name"
}

proc cells_named {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set inst
    }
}

# The macro step widens the RAMs' halos into soft blockages of up to 7 um when it expects crowded wires. Beside
# the state RAM that takes about 40% of the rows that the state unit is planned for, so the blockages go and
# the halos of the cut rows alone keep cells off the RAMs.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

set state_rams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set inst
}]
if {[llength $state_rams] != 1} {
    error "regions.tcl: [llength $state_rams] state RAMs"
}
set state_box [[lindex $state_rams 0] getBBox]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

set strip_top [expr {[$state_box yMin] - $halo_y}]
set state_top [expr {[$state_box yMax] + $halo_y}]

# state unit, beside the state RAM, whose pins face it
group_region state_region [list [list [$core xMin] $strip_top [$state_box xMin] $state_top]] \
    [cells_named u_state.*]

# request stage
# The bank input register takes the request in its cycle of arrival, so it stays in the south strip below the
# request pins, with the gates that feed it alone. The key RAM's address pins drew it 47 um north otherwise.
# A region keeps every other cell out, so the rows nearest the edge stay outside it for the port buffers, which
# the flow adds after the floorplan.
set request_pins [lmap bterm [$block getBTerms] {
    if {![string match req_* [$bterm getName]]} continue
    [$bterm getBBox] xMin
}]
set port_rows 4
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set request_box [list [tcl::mathfunc::min {*}$request_pins] [expr {[$core yMin] + $port_rows * $row_height}] \
    [$core xMax] $strip_top]

proc feeds_only {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $members} {
                return 0
            }
        }
    }
    return 1
}

set request_cells [cells_named stage3_*]
set front $request_cells
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach member $front {
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {$inst in $request_cells || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
            if {[feeds_only $inst $request_cells]} {
                lappend request_cells $inst
                lappend next $inst
            }
        }
    }
    set front $next
}
group_region request_region [list $request_box] $request_cells
