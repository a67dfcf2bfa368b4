# hold slack at every register and RAM data pin inside the banks, flat across both levels or in the bank alone
set flat_check "HOLD SLACKS"

if {$::env(HOLD_LEVEL) eq "flat"} {
    source [file join [file dirname [info script]] flat_session.tcl]
    set scopes [lmap bank $banks {get_full_name $bank}]
} else {
    proc flat_fail {reasons} {
        foreach reason $reasons {
            puts "$::flat_check FAIL: $reason"
        }
        exit 1
    }
    set reports $::env(FLAT_REPORTS)
    file mkdir $reports
    puts "== $flat_check, $::env(FLAT_BANK) alone, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(FLAT_BANK_NETLIST)
    link_design $::env(FLAT_BANK)
    read_spef $::env(FLAT_BANK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] ram_derates.tcl]
    set scopes {""}
}

# endpoints: data pins of registers and RAMs
set endpoints [all_registers -data_pins]
foreach ram [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $ram -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend endpoints $pin
        }
    }
}

set out [open [file join $reports hold_slacks.tsv] w]
puts $out "scope\tpin\tslack_ps"
set count 0
foreach pin $endpoints {
    set name [get_full_name $pin]
    set scope ""
    foreach candidate $scopes {
        if {$candidate ne "" && [string first "$candidate/" $name] == 0} {
            set scope $candidate
            set name [string range $name [string length "$candidate/"] end]
            break
        }
    }
    if {$scope eq "" && $scopes ne {""}} {
        continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
        continue
    }
    puts $out "$scope\t$name\t$slack"
    incr count
}
close $out
if {$count == 0} {
    flat_fail [list "no timed hold endpoint"]
}
puts "hold slacks: $count endpoints in [file join $reports hold_slacks.tsv]"
