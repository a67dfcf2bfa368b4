foreach lib $::env(HOLD_CELL_LIBS) {
  read_liberty $lib
}
set cells $::env(HOLD_CELLS)
set wire $::env(HOLD_CELL_WIRE)
set out $::env(HOLD_CELL_OUT)
file mkdir [file dirname $out]

# each candidate between a plain LVT buffer and a scan flip-flop's D pin
set netlist [file rootname $out].v
set file [open $netlist w]
set ports [list clk zero]
for {set i 0} {$i < [llength $cells]} {incr i} {
  lappend ports in$i
}
puts $file "module hold_cells ([join $ports {, }]);"
puts $file "input [join $ports {, }];"
for {set i 0} {$i < [llength $cells]} {incr i} {
  puts $file "wire a$i, b$i;"
  puts $file "BUFx2_ASAP7_75t_L drive$i (.A(in$i), .Y(a$i));"
  puts $file "[lindex $cells $i] candidate$i (.A(a$i), .Y(b$i));"
  puts $file "SDFHx1_ASAP7_75t_L capture$i (.CLK(clk), .D(b$i), .SE(zero), .SI(zero));"
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design hold_cells
create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports {in* zero}]
set_input_transition 10 [all_inputs]
set_case_analysis 0 [get_ports zero]
# a tenth of the cycles toggle the data, as on a scan hop in functional mode or a port register
set_power_activity -input -activity 0.1

set file [open $out w]
puts $file "cell\tarea_um2\tload_ff\trise_ps\tfall_ps\tinternal_nw\tleakage_nw"
for {set i 0} {$i < [llength $cells]} {incr i} {
  set cell [lindex $cells $i]
  set_load $wire [get_nets b$i]
  sta::redirect_string_begin
  report_dcalc -from [get_pins candidate$i/A] -to [get_pins candidate$i/Y] -digits 4
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
  set loads [regexp -all -inline {total_output_net_capacitance = ([0-9.]+)} $text]
  if {[llength $delays] != 4 || [llength $loads] < 2} {
    puts "Error: no rise and fall delay for $cell"
    exit 1
  }
  sta::redirect_string_begin
  report_power -instances [get_cells candidate$i] -digits 8
  set text [sta::redirect_string_end]
  if {![regexp "(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+candidate$i\\s" "$text\n" -> internal switching leakage total]} {
    puts "Error: no power for $cell"
    exit 1
  }
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  puts $file [format "%s\t%.4f\t%.3f\t%.2f\t%.2f\t%.2f\t%.4f" $cell $area [lindex $loads 1] \
    [lindex $delays 1] [lindex $delays 3] [expr {$internal * 1e9}] [expr {$leakage * 1e9}]]
}
close $file
