set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

set_reset_inputs rst_n

# registers stay as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
# the derivative sets the bank count through a define
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$boxes {*}$defines {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
