foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)

# the SDC asks for arrivals, so the parasitics are read before it and again after it
read_spef $::env(HOLD_SPEF)
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set out $::env(HOLD_REPORTS)
file mkdir $out
write_sdc -no_timestamp -digits 6 $out/effective.sdc
set summary [open $out/session.txt w]
puts $summary "mean_clock_arrival [mean_clock_arrival core_clk]"
puts $summary "reference [get_full_name [lindex [at_mean_arrival core_clk] end]]"
puts $summary "worst_hold [sta::worst_slack_cmd min]"
close $summary

proc report_json {file args} {
  sta::redirect_string_begin
  report_checks -path_delay min -format json {*}$args
  set text [sta::redirect_string_end]
  puts $file "###"
  puts $file $text
}

# chain ends: checks at the end pin itself, or through it where it is a logic input
set checked {}
set passed {}
set chains [open $::env(HOLD_CHAINS)]
gets $chains
while {[gets $chains line] >= 0} {
  lassign [split $line \t] class root root_kind end end_kind
  if {[string match "port *" $end]} {
    set pin [get_ports -quiet [string range $end 5 end]]
  } else {
    set pin [get_pins -quiet $end]
  }
  if {[llength $pin] != 1} {
    puts "Error: chain end $end not found in the netlist"
    exit 1
  }
  if {$end_kind eq "logic"} {
    lappend passed $pin
  } else {
    lappend checked $pin
  }
}
close $chains

# the chain ends, every scan input and every path from an input port, chain or not
proc write_reports {out suffix checked passed} {
  set file [open $out/chain_ends$suffix.json w]
  if {[llength $checked]} {
    report_json $file -to $checked -group_path_count 1000000 -endpoint_path_count 1
  }
  foreach pin $passed {
    report_json $file -through $pin
  }
  close $file
  set file [open $out/scan_inputs$suffix.json w]
  report_json $file -to [get_pins -quiet -hierarchical */SI] -group_path_count 1000000 -endpoint_path_count 1
  close $file
  set file [open $out/from_inputs$suffix.json w]
  report_json $file -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1
  close $file
}

write_reports $out "" $checked $passed

# again without the derates, for the skew that the tree has before variation
unset_timing_derate
write_reports $out _nominal $checked $passed
