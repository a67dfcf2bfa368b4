foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
puts "== views"
read_lef $::env(READ_BLOCK_LEF)
read_def $::env(READ_DEF)

set block [ord::get_db_block]
set top [$block getName]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$::env(READ_BLOCK_LEF) has no macro $top"
}
if {[$master getType] ne "BLOCK"} {
    error "$top is of class [$master getType] in the abstract"
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "$top is [$master getWidth] x [$master getHeight] in the abstract and [$die dx] x [$die dy] in the layout"
}

# every port of the layout, with its direction, use, layer and shapes
proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}

set width [$die dx]
set height [$die dy]
set edges {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "the abstract has no pin $name"
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        error "$name is [$mterm getIoType] [$mterm getSigType] in the abstract and [$bterm getIoType] [$bterm getSigType] in the layout"
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
        lappend placed {*}[$bpin getBoxes]
    }
    set drawn {}
    foreach mpin [$mterm getMPins] {
        lappend drawn {*}[$mpin getGeometry]
    }
    set placed [shapes $placed]
    if {[shapes $drawn] ne $placed} {
        error "$name has other shapes in the abstract than in the layout"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr edges "[$bterm getSigType] [lindex $placed 0 0]" [llength $placed]
        continue
    }
    lassign [lindex $placed 0] layer x1 y1 x2 y2
    if {$y2 == $height} {
        set edge north
    } elseif {$y1 == 0} {
        set edge south
    } elseif {$x1 == 0} {
        set edge west
    } elseif {$x2 == $width} {
        set edge east
    } else {
        error "$name is on no edge"
    }
    dict incr edges "$edge $layer"
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    error "the abstract has [llength [$master getMTerms]] pins and the layout [llength [$block getBTerms]] ports"
}

puts "abstract: $top [expr {$width / double([$block getDbUnitsPerMicron])}] x [expr {$height / double([$block getDbUnitsPerMicron])}] um, [llength [$master getMTerms]] pins as in the layout"
dict for {place count} $edges {
    puts "abstract: $place $count"
}
puts "READ LEF PASS"
