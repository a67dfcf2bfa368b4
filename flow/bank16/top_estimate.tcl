# netlist and estimated parasitics of a placed top, for the bank's budgets before the top is routed
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DATABASE)
source $::env(RC_SETTINGS)

write_verilog $::env(ESTIMATE_NETLIST)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# Tie nets carry constants and get no estimate, so each is given a wire of no capacitance. Without it the
# flat session stops on drivers without parasitics, which the routed top would not have.
proc spef_name {name} {
    string map {. \\. [ \\[ ] \\] / \\/ : \\:} $name
}

set channel [open $::env(ESTIMATE_SPEF) a]
set count 0
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set source "[spef_name [[$driver getInst] getName]]:[[$driver getMTerm] getName]"
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
    }
    puts $channel "\n*D_NET [spef_name [$net getName]] 0\n*CONN\n*I $source O"
    foreach load $loads {
        puts $channel [expr {[string first : $load] >= 0 ? "*I $load I" : "*P $load O"}]
    }
    puts $channel "*RES"
    set index 0
    foreach load $loads {
        puts $channel "[incr index] $source $load 0.001"
    }
    puts $channel "*END"
    incr count
}
close $channel
puts "top_estimate.tcl: $count tie nets without capacitance"
