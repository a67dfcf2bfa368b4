foreach lib $::env(LOAD_LIBS) {
    read_liberty $lib
}
read_db $::env(LOAD_DATABASE)
read_spef $::env(LOAD_SPEF)

set groups {
    "request control"  input  {req_valid req_command}
    "request qlocal"   input  {req_qlocal*}
    "request data"     input  {req_op* req_malformed req_port* req_queue* req_peer* req_domain* req_function* req_key* req_pidx*}
    "drain ready"      input  {drn_ready}
    "reset"            input  {rst_n}
    "scan in"          input  {scan_in}
    "scan enable"      input  {scan_en}
    "clock"            input  {clk}
    "ready"            output {req_ready}
    "verdict"          output {vrd_valid vrd_port* vrd_data*}
    "command"          output {cmd_done cmd_status*}
    "drain"            output {drn_valid drn_data*}
    "init"             output {init_done}
    "scan out"         output {scan_out}
}

proc group_of {port} {
    foreach {group direction patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return ""
}

# drive strength from the cell name (BUFx12f is 12, INVxp67 is 0.67), an LVT cell weaker than its SLVT twin
proc strength {cell} {
    if {![regexp {x(p?)(\d+)[a-z]*_ASAP7_75t_(S?L)$} $cell -> point digits vt]} {
        error "port_loads.tcl: no drive strength in $cell"
    }
    set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
    expr {$vt eq "SL" ? $drive + 0.01 : $drive}
}

set banks [get_cells -filter "ref_name == $::env(LOAD_BANK)"]
if {![llength $banks]} {
    error "port_loads.tcl: no instance of $::env(LOAD_BANK)"
}
set corner [sta::cmd_corner]
set loads {}
set drivers {}
foreach bank $banks {
    foreach pin [get_pins -of_objects $bank] {
        set port [lindex [split [get_full_name $pin] /] end]
        set group [group_of $port]
        if {$group eq ""} {
            error "port_loads.tcl: [get_full_name $pin] is in no group"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "port_loads.tcl: [get_full_name $pin] is not connected"
        }
        if {[get_property $pin direction] eq "output"} {
            set pin_cap [expr {[$net pin_capacitance $corner max] * 1e15}]
            set wire_cap [expr {[$net wire_capacitance $corner max] * 1e15}]
            dict lappend loads $group [list [get_full_name $pin] $pin_cap $wire_cap]
            continue
        }
        set sources [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $sources] != 1} {
            error "port_loads.tcl: [get_full_name $pin] has [llength $sources] drivers"
        }
        set cell [get_property [get_cells -of_objects $sources] ref_name]
        dict lappend drivers $group [list [get_full_name $pin] $cell [get_property $sources lib_pin_name]]
    }
}

set lines {}
lappend lines [format "%-16s %9s %9s %9s  %-34s %s" group "pin (fF)" "wire" "total" "largest at" "pins"]
foreach {group direction patterns} $groups {
    if {$direction ne "output"} continue
    set largest {"" 0 0}
    foreach row [dict get $loads $group] {
        lassign $row where pin_cap wire_cap
        if {$pin_cap + $wire_cap > [lindex $largest 1] + [lindex $largest 2]} {
            set largest $row
        }
    }
    lassign $largest where pin_cap wire_cap
    lappend lines [format "%-16s %9.2f %9.2f %9.2f  %-34s %d" $group $pin_cap $wire_cap [expr {$pin_cap + $wire_cap}] \
        $where [llength [dict get $loads $group]]]
}
lappend lines ""
lappend lines [format "%-16s %-26s %-5s %-34s %s" group "weakest driver" pin "at" "driver cells"]
foreach {group direction patterns} $groups {
    if {$direction ne "input"} continue
    set weakest {}
    set cells {}
    foreach row [dict get $drivers $group] {
        lassign $row where cell lib_pin
        dict incr cells $cell
        if {$weakest eq "" || [strength $cell] < [strength [lindex $weakest 1]]} {
            set weakest $row
        }
    }
    lassign $weakest where cell lib_pin
    set counts [lmap {name count} [lsort -stride 2 -index 0 $cells] {format "%s %d" $name $count}]
    lappend lines [format "%-16s %-26s %-5s %-34s %s" $group $cell $lib_pin $where [join $counts ", "]]
}

set table [join $lines "\n"]
puts $table
set channel [open $::env(LOAD_REPORT) w]
puts $channel $table
close $channel
