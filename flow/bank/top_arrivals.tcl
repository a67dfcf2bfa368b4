set flat_check "BANK PORT ARRIVALS"
source [file join [file dirname [info script]] .. .. scripts flat_session.tcl]

set period [get_property [get_clocks core_clk] period]
set setup_uncertainty 21
set hold_uncertainty 8

set groups {
    "request control"  input  {req_valid req_command}
    "request data"     input  {req_op* req_malformed req_port* req_queue* req_qlocal* req_peer* req_domain* req_function* req_key* req_pidx*}
    "drain ready"      input  {drn_ready}
    "reset"            input  {rst_n}
    "scan in"          input  {scan_in}
    "scan enable"      input  {scan_en}
    "ready"            output {req_ready}
    "verdict"          output {vrd_valid vrd_port* vrd_data*}
    "command"          output {cmd_done cmd_status*}
    "drain"            output {drn_valid drn_data*}
    "init"             output {init_done}
    "scan out"         output {scan_out}
}

# early and late times of a rising clock edge's paths, from report_arrival or report_required
proc edge_times {command pin} {
    with_output_to_variable text { $command -digits 3 $pin }
    set early {}
    set late {}
    foreach line [split $text "\n"] {
        if {![regexp {^\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        foreach value [list $rise_early $fall_early] {
            if {$value ne "---"} { lappend early $value }
        }
        foreach value [list $rise_late $fall_late] {
            if {$value ne "---"} { lappend late $value }
        }
    }
    return [list $early $late]
}

proc rising_clock {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] || $early eq "---"} {
        flat_fail [list "no rising clock at [get_full_name $pin]"]
    }
    return [list $early $late]
}

# bank registers' clock pins, RAMs and clock gates left out as in the port budgets' mean arrival
set register_clocks {}
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    set name [get_full_name $pin]
    if {![regexp {^(g_bank\[\d+\]\.u_bank)/} $name -> bank]} {
        continue
    }
    if {[string match {ICG*} [get_property [$pin instance] ref_name]] || [get_property [$pin instance] is_macro]} {
        continue
    }
    dict lappend register_clocks $bank $pin
}
if {![dict size $register_clocks]} {
    flat_fail [list "no register of a bank is clocked by core_clk"]
}

set results {}
set ports {}
foreach bank [lsort -dictionary [dict keys $register_clocks]] {
    lassign [rising_clock [get_pins $bank/clk]] pin_early pin_late
    set pin_middle [expr {($pin_early + $pin_late) / 2.0}]

    # insertion inside the bank, midway between early and late
    set sum 0.0
    set count 0
    foreach pin [dict get $register_clocks $bank] {
        lassign [rising_clock $pin] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    set insertion [expr {$sum / $count - $pin_middle}]
    dict set results $bank insertion $insertion
    dict set results $bank clock [list $pin_early $pin_late]

    # Inputs are held against the late clock pin and set up against the early one, without the common path's
    # credit, so the budgets err on the safe side by the derates of the top's shared clock tree.
    set bank_pins [get_pins -of_objects [get_cells $bank]]
    foreach {group direction patterns} $groups {
        foreach pin $bank_pins {
            set port [lindex [split [get_full_name $pin] /] end]
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            if {$direction eq "input"} {
                lassign [edge_times report_arrival $pin] early late
                set minimum [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $pin_late - $insertion : ""}]
                set maximum [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $pin_early - $insertion : ""}]
            } else {
                lassign [edge_times report_required $pin] hold setup
                set minimum [expr {[llength $hold] ? $insertion + $hold_uncertainty - ([tcl::mathfunc::max {*}$hold] - $pin_early) : ""}]
                set maximum [expr {[llength $setup] ? $insertion + $period - $setup_uncertainty - ([tcl::mathfunc::min {*}$setup] - $pin_late) : ""}]
            }
            dict lappend ports $group [list $bank/$port $minimum $maximum]
        }
    }
}

# per bank
set lines {}
lappend lines [format "%-18s %8s %8s %10s" bank "clk early" "clk late" "insertion"]
dict for {bank values} $results {
    lassign [dict get $values clock] early late
    lappend lines [format "%-18s %8.1f %8.1f %10.1f" $bank $early $late [dict get $values insertion]]
}

# common clock path credit of the worst path through a pin
proc path_credit {side pin} {
    with_output_to_variable text { report_checks -path_delay $side -through $pin -format full_clock_expanded -digits 3 }
    if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return [expr {abs($credit)}]
    }
    return 0.0
}

# per group, over every bank: the least -min and the largest -max that the bank's constraints may use
lappend lines ""
lappend lines [format "%-16s %-6s %9s  %-32s %9s %7s  %-32s" group dir "min (ps)" "earliest at" "max (ps)" credit "latest at"]
foreach {group direction patterns} $groups {
    set least ""
    set largest ""
    foreach row [expr {[dict exists $ports $group] ? [dict get $ports $group] : {}}] {
        lassign $row where minimum maximum
        if {$minimum ne "" && ($least eq "" || $minimum < [lindex $least 0])} {
            set least [list $minimum $where]
        }
        if {$maximum ne "" && ($largest eq "" || $maximum > [lindex $largest 0])} {
            set largest [list $maximum $where]
        }
    }
    lassign [expr {$least eq "" ? {"" "not timed"} : $least}] least_value least_where
    lassign [expr {$largest eq "" ? {"" "not timed"} : $largest}] largest_value largest_where
    set credit [expr {$largest_value eq "" ? "-" : [format %.1f [path_credit max [get_pins $largest_where]]]}]
    lappend lines [format "%-16s %-6s %9s  %-32s %9s %7s  %-32s" $group $direction \
        [expr {$least_value eq "" ? "-" : [format %.1f $least_value]}] $least_where \
        [expr {$largest_value eq "" ? "-" : [format %.1f $largest_value]}] $credit $largest_where]
}

# per port, over every bank
set by_port {}
dict for {group rows} $ports {
    foreach row $rows {
        lassign $row where minimum maximum
        set port [lindex [split $where /] end]
        if {![dict exists $by_port $port]} {
            dict set by_port $port [list $group $minimum $maximum $where]
            continue
        }
        lassign [dict get $by_port $port] group least largest latest_at
        if {$minimum ne "" && ($least eq "" || $minimum < $least)} {
            set least $minimum
        }
        if {$maximum ne "" && ($largest eq "" || $maximum > $largest)} {
            set largest $maximum
            set latest_at $where
        }
        dict set by_port $port [list $group $least $largest $latest_at]
    }
}
set channel [open [file join $reports top_arrivals_ports.txt] w]
puts $channel [format "%-16s %-16s %9s %9s %7s" port group "min (ps)" "max (ps)" credit]
foreach port [lsort -dictionary [dict keys $by_port]] {
    lassign [dict get $by_port $port] group least largest latest_at
    set credit [expr {$largest eq "" ? "-" : [format %.1f [path_credit max [get_pins $latest_at]]]}]
    puts $channel [format "%-16s %-16s %9s %9s %7s" $port $group \
        [expr {$least eq "" ? "-" : [format %.1f $least]}] [expr {$largest eq "" ? "-" : [format %.1f $largest]}] $credit]
}
close $channel

set table [join $lines "\n"]
puts $table
set channel [open [file join $reports top_arrivals.txt] w]
puts $channel $table
close $channel
puts "$flat_check: $mode $corner written to [file join $reports top_arrivals.txt]"
