set flat_check "FLAT TIMING"
source [file join [file dirname [info script]] flat_session.tcl]

proc slack_figure {command pattern} {
    with_output_to_variable text { {*}$command -digits 2 }
    if {![regexp $pattern $text -> value]} {
        flat_fail [list "no figure in the output of '$command': [string trim $text]"]
    }
    return $value
}

proc path_rows {paths direction} {
    set rows {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        lappend rows [list $slack $direction [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $rows
}

# whole design
set setup_wns [slack_figure {report_wns -max} {wns max (\S+)}]
set setup_tns [slack_figure {report_tns -max} {tns max (\S+)}]
set hold_wns [slack_figure {report_wns -min} {wns min (\S+)}]
set hold_tns [slack_figure {report_tns -min} {tns min (\S+)}]
set setup_worst [slack_figure {report_worst_slack -max} {worst slack max (\S+)}]
set hold_worst [slack_figure {report_worst_slack -min} {worst slack min (\S+)}]

# paths across a bank's edge, both ways and bank to bank
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
set count 5
set crossing {}
foreach side {max min} {
    foreach {direction pins} [list into $bank_inputs "out of" $bank_outputs] {
        set rows [path_rows [find_timing_paths -path_delay $side -through $pins -group_path_count $count \
            -endpoint_path_count 1] $direction]
        if {![llength $rows]} {
            flat_fail [list "no timed path $direction a bank ([expr {$side eq "max" ? "setup" : "hold"}])"]
        }
        dict set crossing $side $direction [lsort -real -index 0 $rows]
    }
}

set detail [file join $reports flat_timing.rpt]
set channel [open $detail w]
foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {direction pins} [list into $bank_inputs "out of" $bank_outputs] {
        puts $channel "worst $label path $direction a bank"
        with_output_to_variable text {
            report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {fanout cap slew} -digits 2
        }
        puts $channel $text
    }
    puts $channel "worst $label endpoints"
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 50 -format end -digits 2 }
    puts $channel $text
}
close $channel

puts ""
puts [format "%-8s %10s %12s" "" "WNS (ps)" "TNS (ps)"]
puts [format "%-8s %10s %12s" setup $setup_wns $setup_tns]
puts [format "%-8s %10s %12s" hold $hold_wns $hold_tns]
puts "worst slack: setup $setup_worst ps, hold $hold_worst ps"
foreach side {max min} {
    puts ""
    puts "[expr {$side eq "max" ? "setup" : "hold"}] paths across a bank's edge, worst $count endpoints each way"
    puts [format "%9s  %-6s  %s" "slack" "bank" "startpoint -> endpoint"]
    dict for {direction rows} [dict get $crossing $side] {
        foreach row $rows {
            lassign $row slack direction from to
            puts [format "%9.2f  %-6s  %s -> %s" $slack $direction $from $to]
        }
    }
}
puts ""
puts "paths in full: $detail"

set failures {}
if {$setup_worst < 0} {
    lappend failures "setup slack $setup_worst ps, TNS $setup_tns ps"
}
if {$hold_worst < 0} {
    lappend failures "hold slack $hold_worst ps, TNS $hold_tns ps"
}
if {[llength $failures]} {
    flat_fail $failures
}
puts "$flat_check PASS: $mode $corner, setup $setup_worst ps, hold $hold_worst ps"
