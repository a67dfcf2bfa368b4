set flat_check "CLOCK TREE"
source [file join [file dirname [info script]] flat_session.tcl]

proc statistics {values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
    flat_fail [list "expected one clock, found [llength $clocks]"]
}
set clock [lindex $clocks 0]
set clock_name [get_full_name $clock]
set period [get_property $clock period]

# A spare register's clock pin stays on its group's tie-low net until a metal change takes the register.
proc tied_spare {pin} {
    if {![regexp {(^|/)spare_[^/]*$} [get_full_name [get_cells -of_objects $pin]]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $drivers] == 1 && [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]}
}

proc group_of {name bank_names} {
    foreach bank $bank_names {
        if {[string first "$bank/" $name] == 0} {
            return $bank
        }
    }
    return top
}

# insertion at every clock pin
# The insertion of a pin is taken midway between its early and late arrival of the rising edge, as the port
# budgets take it. RAM clock pins are listed but kept out of the register figures, like the tree's macros.
set bank_names [lsort -dictionary [lmap bank $banks { get_full_name $bank }]]
set ram_cells [get_cells -hierarchical -quiet -filter "is_memory == true"]
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $ram_cells -filter "is_clock == true"]]
set insertion {}
set ram_pins {}
set unclocked {}
set spare_clocks 0
foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[dict exists $insertion $name] || [lsearch -exact -index 1 $ram_pins $name] >= 0} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        if {[tied_spare $pin]} {
            incr spare_clocks
        } else {
            lappend unclocked $name
        }
        continue
    }
    set group [group_of $name $bank_names]
    set time [expr {($early + $late) / 2.0}]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_memory]} {
        lappend ram_pins [list $group $name $master $early $late $time]
        continue
    }
    dict set insertion $name [list $group $time $master $early $late]
}
if {[llength $unclocked]} {
    flat_fail [concat [list "[llength $unclocked] clock pins see no rising edge of $clock_name"] [lrange $unclocked 0 19]]
}
if {![dict size $insertion]} {
    flat_fail [list "no register clock pin found"]
}

set by_group {}
dict for {name entry} $insertion {
    lassign $entry group time
    dict lappend by_group $group $time
}
lassign [statistics [concat {*}[dict values $by_group]]] count low high mean skew

# registers on port paths
# Ports held by case analysis carry no path, and the clock port is the tree's root.
set case_ports {}
set clock_ports [get_property $clock sources]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact [lmap source $clock_ports { get_full_name $source }] [get_full_name $port]] >= 0} {
        continue
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend case_ports [get_full_name $port]
        continue
    }
    lappend inputs $port
}
# The timer's fanout walk stops at the banks' hierarchical pins, so port registers are found from timed paths.
set port_cells {}
foreach side {max min} {
    foreach path [concat \
            [find_timing_paths -path_delay $side -from $inputs -group_path_count 1000000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1]] {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            dict set port_cells [get_full_name $cell] $cell
        }
    }
}
set port_registers {}
foreach cell [dict values $port_cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"] {
        set name [get_full_name $pin]
        if {[dict exists $insertion $name]} {
            dict set port_registers $name [dict get $insertion $name]
        }
    }
}
if {![dict size $port_registers]} {
    flat_fail [list "no register on a port path"]
}

# Sign-off's rule for registers on port paths on ASAP7 (signoff help timing, clocks): within 5% of the period
# or 30 ps of the mean, whichever is larger.
set limit [expr {max(0.05 * $period, 30.0)}]
set top_mean [lindex [statistics [dict get $by_group top]] 3]
set over {}
set worst_name ""
set worst_gap -1
dict for {name entry} $port_registers {
    lassign $entry group time
    set gap [expr {abs($time - $mean)}]
    if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_name $name
    }
    if {$gap > $limit} {
        lappend over [list $gap $name $time]
    }
}
set port_groups {}
dict for {name entry} $port_registers {
    dict lappend port_groups [lindex $entry 0] [lindex $entry 1]
}

set detail [file join $reports clock_tree.csv]
set channel [open $detail w]
puts $channel "group,pin,master,early_ps,late_ps,insertion_ps,port_register"
dict for {name entry} $insertion {
    lassign $entry group time master early late
    puts $channel [format "%s,%s,%s,%.2f,%.2f,%.2f,%d" $group $name $master $early $late $time \
        [dict exists $port_registers $name]]
}
foreach ram $ram_pins {
    lassign $ram group name master early late time
    puts $channel [format "%s,%s,%s,%.2f,%.2f,%.2f,0" $group $name $master $early $late $time]
}
close $channel

puts ""
puts [format "clock %s, period %g ps" $clock_name $period]
puts [format "%-20s %9s %9s %9s %9s %9s %9s" group registers min max mean skew "port regs"]
foreach group [concat top $bank_names] {
    if {![dict exists $by_group $group]} {
        flat_fail [list "no register clock pin found in $group"]
    }
    lassign [statistics [dict get $by_group $group]] group_count group_low group_high group_mean group_skew
    set ports [expr {[dict exists $port_groups $group] ? [llength [dict get $port_groups $group]] : 0}]
    puts [format "%-20s %9d %9.1f %9.1f %9.1f %9.1f %9d" $group $group_count $group_low $group_high $group_mean \
        $group_skew $ports]
}
puts [format "%-20s %9d %9.1f %9.1f %9.1f %9.1f %9d" "all registers" $count $low $high $mean $skew \
    [dict size $port_registers]]
puts ""
puts [format "%-20s %9s %9s %9s" "RAM clock pins" count min max]
set by_master {}
foreach ram $ram_pins {
    lassign $ram group name master early late time
    dict lappend by_master $master $time
}
dict for {master times} $by_master {
    lassign [statistics $times] ram_count ram_low ram_high
    puts [format "%-20s %9d %9.1f %9.1f" $master $ram_count $ram_low $ram_high]
}
puts ""
puts "ports held by case analysis: [expr {[llength $case_ports] ? [join $case_ports { }] : {none}}]"
puts "spare registers set aside, clock on a tie-low net: $spare_clocks"
puts [format "mean insertion %.1f ps over all registers, %.1f ps over the top's own" $mean $top_mean]
puts [format "port registers: widest gap %.1f ps from the mean (limit %.2f ps) at %s" $worst_gap $limit $worst_name]
puts "clock pins in full: $detail"

if {[llength $over]} {
    set reasons {}
    set by_over {}
    foreach row $over {
        dict lappend by_over [lindex [dict get $port_registers [lindex $row 1]] 0] $row
    }
    foreach group [concat top $bank_names] {
        if {![dict exists $by_over $group]} {
            continue
        }
        set rows [lsort -real -decreasing -index 0 [dict get $by_over $group]]
        lassign [lindex $rows 0] gap name time
        lappend reasons [format "%s: %d of %d port registers more than %.2f ps from the mean of %.1f ps, worst %s at %.1f ps" \
            $group [llength $rows] [llength [dict get $port_groups $group]] $limit $mean $name $time]
    }
    flat_fail $reasons
}
puts [format "$flat_check PASS: $mode $corner, port registers within %.1f ps of the mean (limit %.2f ps)" \
    $worst_gap $limit]
