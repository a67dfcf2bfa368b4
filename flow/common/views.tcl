# one corner a session: with several corners loaded, every view would take the slow corner's clock to output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

# constraints with the port and pin names of the final netlist
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -no_timestamp -digits 6 $::env(VIEW_SDC_OUT)
}

# the model counts source latency into its arcs
if {[info exists ::env(VIEW_LIB)]} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name [[ord::get_db_block] getName]_$::env(VIEW_CORNER) $::env(VIEW_LIB)
}

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
