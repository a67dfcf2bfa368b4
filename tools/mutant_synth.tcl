set top $::env(PROOF_TOP)
set out $::env(PROOF_OUT)
file mkdir $out

set_thread_count $::env(PROOF_THREADS)

foreach lib $::env(PROOF_LIBS) {
    read_liberty $lib
}

set_reset_inputs rst_n

# the state RAM comes in as its behavioural model, 128 words of 64 bits, so that
# its contents take part in the proof instead of standing as a box
set_memory_limit 8192

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -include $::env(PROOF_INCLUDE) {*}$::env(PROOF_SOURCES)

synthesize -stages $out/stages

report_results > $out/results.txt
write_netlist -flat $out/$top.v
