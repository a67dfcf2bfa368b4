define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DATABASE)
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner {slow fast} {
    puts "corner $corner setup"
    report_checks -path_delay max -corner $corner -format slack_only
    puts "corner $corner hold"
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout slew} -format full_clock_expanded
report_checks -path_delay max -corner slow -group_path_count 200 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
if {[info exists ::env(EXTRA_PATHS)]} {
    source $::env(EXTRA_PATHS)
}
