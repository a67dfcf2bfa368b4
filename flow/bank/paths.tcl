# the cycle-5 forwarding loop: registered selects and forwarded words, through the merge, to the write register and the RAM
set loop_starts [get_cells {u_state.hit1* u_state.hit2* u_state.wr_d1_word* u_state.wr_d2_word* u_state.read_word_registered*}]
report_checks -path_delay max -corner slow -from $loop_starts -to [get_cells u_state.wr_d1_word*] -fields {fanout slew}
report_checks -path_delay max -corner slow -from $loop_starts -to [get_pins -hierarchical */wdata_in*] -format end

# hold buffers behind the inputs
set input_buffers {}
foreach cell [get_cells -quiet hold*] {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if {[get_property $start is_port] && [get_full_name $start] ne "clk"} {
            dict lappend input_buffers [regsub {\[\d+\]$} [get_full_name $start] ""] [get_full_name $cell]
        }
    }
}
puts "hold buffers behind inputs"
dict for {port cells} $input_buffers {
    puts [format "%-16s %5d" $port [llength [lsort -unique $cells]]]
}
puts [format "%-16s %5d" all [llength [lsort -unique [concat {*}[dict values $input_buffers]]]]]
