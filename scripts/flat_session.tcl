proc flat_fail {reasons} {
    foreach reason $reasons {
        puts "$::flat_check FAIL: $reason"
    }
    exit 1
}

proc flat_session_file {name label} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail [list "$name is not set"]
    }
    foreach file $::env($name) {
        if {![file readable $file]} {
            flat_fail [list "missing $label: $file"]
        }
    }
    return $::env($name)
}

foreach name {FLAT_TOP FLAT_BANK FLAT_MODE FLAT_CORNER FLAT_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail [list "$name is not set"]
    }
}
set top $::env(FLAT_TOP)
set bank_module $::env(FLAT_BANK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "== $::flat_check, $top with $bank_module, mode $mode, corner $corner"

# every input before any is read
set libs [flat_session_file FLAT_LIBS Liberty]
set top_netlist [flat_session_file FLAT_TOP_NETLIST "top netlist"]
set bank_netlist [flat_session_file FLAT_BANK_NETLIST "bank netlist"]
set top_spef [flat_session_file FLAT_TOP_SPEF "top SPEF"]
set bank_spef [flat_session_file FLAT_BANK_SPEF "bank SPEF"]
set sdc [flat_session_file FLAT_SDC SDC]
foreach {label file} [list "top netlist" $top_netlist "bank netlist" $bank_netlist "top SPEF" $top_spef \
        "bank SPEF" $bank_spef "SDC" $sdc] {
    puts [format "%-13s %s" $label $file]
}

# libraries and netlists
foreach lib $libs {
    read_liberty $lib
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $top

# A module that no netlist defines is linked as an empty box with a warning only, so every leaf cell must
# have a Liberty view. Taps, fillers and decaps are the only cells without one.
set banks [get_cells -hierarchical -quiet -filter "ref_name == $bank_module"]
if {![llength $banks]} {
    flat_fail [list "$top has no instance of $bank_module"]
}
set problems {}
foreach bank $banks {
    if {![get_property $bank is_hierarchical]} {
        lappend problems "[get_full_name $bank] is an empty box: $bank_netlist does not define $bank_module"
    }
}
set masters {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == false"] {
    dict incr masters [get_property $cell ref_name]
}
dict for {master count} $masters {
    if {[string match {TAPCELL*} $master] || [string match {FILLER*} $master] || [string match {DECAP*} $master]} {
        continue
    }
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend problems "$count instances of $master have no Liberty view"
    }
}
if {[llength $problems]} {
    flat_fail $problems
}
puts "linked $top: [llength $banks] copies of $bank_module, [tcl::mathop::+ {*}[dict values $masters]] leaf cells"

# parasitics, the bank's once under each copy
read_spef $top_spef
foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
}

# figures are printed in ps
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1(\S+)} $units -> time_unit]} {
    flat_fail [list "no time unit in report_units: [string trim $units]"]
}
if {$time_unit ne "ps"} {
    flat_fail [list "the time unit is $time_unit, not ps"]
}

# Port budgets count from the mean clock arrival at the top's registers, as in the top's own sign-off run,
# where each bank is a block and its registers are no sinks. Linked flat, the sign-off helper would take the
# mean over the banks' registers too, which arrive about 23 ps before the top's at SS, and time every port path
# against that earlier reference. The mode's SDC is read with the top's registers alone behind that mean, and
# the clock tree check measures port registers against the same one.
proc flat_top_arrivals {clock} {
    set bank_paths [lmap bank $::banks { get_full_name $bank }]
    set arrivals {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set top_pins {}
        dict for {pin time} $pins {
            if {[lindex [split [get_full_name $pin] /] 0] ni $bank_paths} {
                dict set top_pins $pin $time
            }
        }
        dict set arrivals $corner $top_pins
    }
    return $arrivals
}

proc flat_top_mean_arrival {clock} {
    set off {}
    dict for {corner top_pins} [flat_top_arrivals $clock] {
        set mean [::clock_arrival::mean $top_pins]
        dict for {pin time} $top_pins {
            dict lappend off $pin [expr {abs($time - $mean)}]
        }
        puts "port budgets from the mean arrival at [dict size $top_pins] top registers, [format %.2f $mean] ps at $corner"
    }
    if {![dict size $off]} {
        flat_fail [list "no register of the top is clocked by $clock"]
    }
    set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

set channel [open $sdc]
set text [read $channel]
close $channel
set references [regsub -all {\[at_mean_arrival } $text {[flat_top_mean_arrival } text]
if {!$references} {
    flat_fail [list "$sdc takes no port budget from at_mean_arrival"]
}
set flat_sdc [file join $reports [file tail $sdc]]
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel

# constraints of the mode against the built tree
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] ram_derates.tcl]

# The top's SPEF is read once more because the SDC's output loads, set after the first read, are timed wrongly
# until the parasitics are read again.
read_spef $top_spef

# parasitic annotation
# An output that drives nothing (an adder's unused carry, say) has no wire, so extraction leaves it out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set found {}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set found $kind $count
        continue
    }
    set pin [string trim $line]
    if {$pin eq "" || $section eq ""} {
        continue
    }
    set driver [get_pins -quiet $pin]
    if {[llength $driver] && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] \
            -filter "direction == input"]]} {
        incr unloaded
        continue
    }
    lappend unannotated "$section: $pin"
}
if {[dict size $found] != 2} {
    flat_fail [list "report_parasitic_annotation gave no counts"]
}
puts "annotation: [dict get $found unannotated] unannotated and [dict get $found {partially unannotated}]\
    partially unannotated drivers, $unloaded of them without loads"
if {[llength $unannotated]} {
    set shown [lrange $unannotated 0 19]
    if {[llength $unannotated] > 20} {
        lappend shown "and [expr {[llength $unannotated] - 20}] more"
    }
    flat_fail [concat [list "[llength $unannotated] drivers without parasitics"] $shown]
}
