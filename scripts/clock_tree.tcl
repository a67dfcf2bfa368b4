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
lassign [statistics [concat {*}[dict values $by_group]]] count low high all_mean skew

# the top's mean arrival, from the same registers and helper as the port budgets
set top_arrivals [flat_top_arrivals $clock]
if {[dict size $top_arrivals] != 1} {
    flat_fail [list "expected clock arrivals at one corner, found [dict size $top_arrivals]"]
}
set top_pins [lindex [dict values $top_arrivals] 0]
if {![dict size $top_pins]} {
    flat_fail [list "no register of the top is clocked by $clock_name"]
}
set mean [::clock_arrival::mean $top_pins]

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

# ports inserted by scan
# The sign-off configuration lists them with the values that keep them idle. Where the mode's case analysis
# holds every one of those values, the ports carry no function, so their budgets time nothing the function uses.
set config [flat_session_file FLAT_SIGNOFF_CONFIG "sign-off configuration"]
if {[catch {exec python3 -c {
import sys
import tomllib
with open(sys.argv[1], "rb") as file:
    for entry in tomllib.load(file).get("inserted", []):
        hold = " ".join(f"{name} {value}" for name, value in entry.get("hold", {}).items())
        print(f"{hold}|{' '.join(entry.get('ports', []))}")
} $config} listing]} {
    flat_fail [list "cannot read the inserted ports of $config: $listing"]
}
if {[string trim $listing] eq ""} {
    flat_fail [list "$config lists no inserted ports"]
}
set idle_ports {}
set idle_entries {}
foreach line [split [string trim $listing] "\n"] {
    lassign [split $line |] hold patterns
    if {![llength $patterns]} {
        flat_fail [list "an inserted entry of $config lists no ports"]
    }
    set held [expr {[llength $hold] > 0}]
    foreach {name value} $hold {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            flat_fail [list "inserted hold port $name of $config matches [llength $port] ports"]
        }
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne $value} {
            set held 0
        }
    }
    set entry_ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            flat_fail [list "inserted port $pattern of $config matches no port"]
        }
        foreach port $matched {
            dict set entry_ports [get_full_name $port] 1
        }
    }
    set values [join [lmap {name value} $hold { format "%s at %s" $name $value }] { and }]
    if {$hold eq ""} {
        set state "not idle in $mode, since the configuration gives no hold"
    } elseif {$held} {
        set state "idle in $mode, which holds $values"
        set idle_ports [dict merge $idle_ports $entry_ports]
        lappend idle_entries "With $values, [join $patterns { and }] carry no function in $mode."
    } else {
        set state "not idle in $mode, whose case analysis does not hold $values"
    }
    puts "inserted ports [join $patterns { and }] ([dict size $entry_ports] ports): $state"
}

# The timer's fanout walk stops at the banks' hierarchical pins, so port registers are found from timed paths.
set port_cells {}
set setup_cells {}
set cell_ports {}
foreach side {max min} {
    foreach path [concat \
            [find_timing_paths -path_delay $side -from $inputs -group_path_count 1000000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1]] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        foreach pin [list $start $end] port [list $end $start] {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            dict set port_cells $cell_name $cell
            dict set cell_ports $cell_name [get_full_name $port] 1
            if {$side eq "max"} {
                dict set setup_cells $cell_name 1
            }
        }
    }
}

# A register whose port paths the mode times for hold alone, because its constraints cut their setup, carries no
# port budget in this mode (scan_in in func). The search above keeps one path per pin, so such a register is
# searched again for setup.
dict for {cell_name cell} $port_cells {
    if {[dict exists $setup_cells $cell_name]} {
        continue
    }
    if {[llength [concat \
            [find_timing_paths -path_delay max -from $inputs -to $cell -group_path_count 1 -endpoint_path_count 1] \
            [find_timing_paths -path_delay max -from $cell -to [all_outputs] -group_path_count 1 -endpoint_path_count 1]]]} {
        dict set setup_cells $cell_name 1
    }
}

# A register whose port paths reach idle inserted ports alone is timed in the mode that shifts the chains. The
# search above keeps one path per pin, so every other port is searched for before the register is set aside.
set scan_cells {}
if {[dict size $idle_ports]} {
    set other_inputs [lmap port $inputs {
        if {[dict exists $idle_ports [get_full_name $port]]} continue
        set port
    }]
    set other_outputs [lmap port [all_outputs] {
        if {[dict exists $idle_ports [get_full_name $port]]} continue
        set port
    }]
    dict for {cell_name cell} $port_cells {
        if {[llength [lmap port [dict keys [dict get $cell_ports $cell_name]] {
                if {[dict exists $idle_ports $port]} continue
                set port
            }]]} {
            continue
        }
        set paths {}
        if {[llength $other_inputs]} {
            lappend paths {*}[find_timing_paths -path_delay min_max -from $other_inputs -to $cell \
                -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $other_outputs]} {
            lappend paths {*}[find_timing_paths -path_delay min_max -from $cell -to $other_outputs \
                -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $paths]} {
            dict set scan_cells $cell_name 1
        }
    }
}

set port_registers {}
set set_aside {}
dict for {cell_name cell} $port_cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"] {
        set name [get_full_name $pin]
        if {![dict exists $insertion $name]} {
            continue
        }
        dict set port_registers $name [dict get $insertion $name]
        set reasons {}
        if {[dict exists $scan_cells $cell_name]} {
            lappend reasons "scan port"
        }
        if {![dict exists $setup_cells $cell_name]} {
            lappend reasons "hold only"
        }
        if {[llength $reasons]} {
            dict set set_aside $name [list $reasons [lsort -dictionary [dict keys [dict get $cell_ports $cell_name]]]]
        }
    }
}
if {![dict size $port_registers]} {
    flat_fail [list "no register on a port path"]
}
if {[dict size $set_aside] == [dict size $port_registers]} {
    flat_fail [list "every one of the [dict size $port_registers] port registers is set aside in $mode"]
}

# Sign-off's rule for registers on port paths on ASAP7 (signoff help timing, clocks): within 5% of the period
# or 30 ps of the mean, whichever is larger.
set limit [expr {max(0.05 * $period, 30.0)}]
set over {}
set worst_name ""
set worst_gap -1
set aside_rows {}
dict for {name entry} $port_registers {
    lassign $entry group time
    set gap [expr {abs($time - $mean)}]
    if {[dict exists $set_aside $name]} {
        lappend aside_rows [concat [list $gap $name $time] [dict get $set_aside $name]]
        continue
    }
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
    if {![dict exists $set_aside $name]} {
        dict lappend port_groups [lindex $entry 0] [lindex $entry 1]
    }
}

set detail [file join $reports clock_tree.csv]
set channel [open $detail w]
puts $channel "group,pin,master,early_ps,late_ps,insertion_ps,port_register,set_aside"
dict for {name entry} $insertion {
    lassign $entry group time master early late
    set reason [expr {[dict exists $set_aside $name] ? [join [lindex [dict get $set_aside $name] 0] { and }] : ""}]
    puts $channel [format "%s,%s,%s,%.2f,%.2f,%.2f,%d,%s" $group $name $master $early $late $time \
        [dict exists $port_registers $name] $reason]
}
foreach ram $ram_pins {
    lassign $ram group name master early late time
    puts $channel [format "%s,%s,%s,%.2f,%.2f,%.2f,0," $group $name $master $early $late $time]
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
puts [format "%-20s %9d %9.1f %9.1f %9.1f %9.1f %9d" "all registers" $count $low $high $all_mean $skew \
    [expr {[dict size $port_registers] - [dict size $set_aside]}]]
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
puts [format "mean insertion %.1f ps over all registers, %.1f ps over the %d top registers behind the port budgets" \
    $all_mean $mean [dict size $top_pins]]

# set-aside registers, each with its reason
set reason_counts {}
foreach row $aside_rows {
    foreach reason [lindex $row 3] {
        dict incr reason_counts $reason
    }
}
set counts [lmap {reason number} $reason_counts { format "%d %s" $number $reason }]
puts "port registers set aside in $mode: [llength $aside_rows][expr {[llength $counts] ? " ([join $counts {, }])" : ""}]"
if {[llength $aside_rows]} {
    puts [format "  %-64s %9s %9s  %-23s %s" "clock pin" insertion gap reason ports]
    foreach row [lsort -real -decreasing -index 0 $aside_rows] {
        lassign $row gap name time reasons ports
        puts [format "  %-64s %9.1f %9.1f  %-23s %s%s" $name $time $gap [join $reasons { and }] [join $ports { }] \
            [expr {$gap > $limit ? ", outside the window" : ""}]]
    }
    if {[dict exists $reason_counts "scan port"]} {
        puts "  scan port: every port that the register's port paths reach is inserted by scan. [join $idle_entries { }]\
            The $mode budget on those ports times nothing that the function uses, so the register is held to the\
            window in the mode that shifts the chains, and flat timing still times its paths with their budgets."
    }
    if {[dict exists $reason_counts "hold only"]} {
        puts "  hold only: the constraints of $mode cut the setup of every port path of the register, so it carries\
            no setup budget at a port in this mode and is held to the window in the mode that times that setup."
    }
}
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
        set shown [lmap row [lrange $rows 0 2] { format "%s at %.1f ps" [lindex $row 1] [lindex $row 2] }]
        if {[llength $rows] > 3} {
            lappend shown "and [expr {[llength $rows] - 3}] more"
        }
        lappend reasons [format "%s: %d of %d port registers more than %.2f ps from the mean of %.1f ps: %s" \
            $group [llength $rows] [llength [dict get $port_groups $group]] $limit $mean [join $shown {, }]]
    }
    flat_fail $reasons
}
puts [format "$flat_check PASS: $mode $corner, port registers within %.1f ps of the mean of %.1f ps (limit %.2f ps),\
    %d set aside" $worst_gap $mean $limit [llength $aside_rows]]
