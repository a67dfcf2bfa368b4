name,figure,value
dbc_bank,bench_cross_group_drain_words_per_kcycle,333
dbc_bank,bench_cycles,83181
dbc_bank,bench_doorbells_per_kcycle,3509
dbc_bank,bench_verdict_latency_cycles,7
dbc_bank,bench_workload_window_end_ns,43736.1
dbc_bank,bench_workload_window_start_ns,37928
dbc_bank,cell_area_um2,779.972
dbc_bank,core_area_um2,3657.36
dbc_bank,die_area_um2,3798.73
dbc_bank,excepted_endpoints,0
dbc_bank,exceptions,2
dbc_bank,hold_slack_ns,0.002024
dbc_bank,period_ns,0.709
dbc_bank,power_mw,9.66848
dbc_bank,setup_slack_ns,0.013743
dbc_bank,synth_cells,4132
dbc_bank,timed_endpoints,4576
dbc_bank,wire_length_um,42046.9
dbc_bank16,bench_cross_group_drain_words_per_kcycle,333
dbc_bank16,bench_cycles,107789
dbc_bank16,bench_doorbells_per_kcycle,3625
dbc_bank16,bench_verdict_latency_cycles,7
dbc_bank16,bench_workload_window_end_ns,56078.4
dbc_bank16,bench_workload_window_start_ns,50270.2
dbc_bank16,cell_area_um2,761.995
dbc_bank16,core_area_um2,3761.41
dbc_bank16,die_area_um2,3919.1
dbc_bank16,excepted_endpoints,0
dbc_bank16,exceptions,2
dbc_bank16,hold_slack_ns,0.007081
dbc_bank16,period_ns,0.709
dbc_bank16,power_mw,8.57628
dbc_bank16,setup_slack_ns,0.009327
dbc_bank16,synth_cells,4145
dbc_bank16,timed_endpoints,4576
dbc_bank16,wire_length_um,40758.5
inkberry_dbc,bench_cross_group_drain_words_per_kcycle,333
inkberry_dbc,bench_cycles,83181
inkberry_dbc,bench_doorbells_per_kcycle,3509
inkberry_dbc,bench_verdict_latency_cycles,7
inkberry_dbc,bench_workload_window_end_ns,43736.1
inkberry_dbc,bench_workload_window_start_ns,37928
inkberry_dbc,cell_area_um2,4178.37
inkberry_dbc,core_area_um2,56725.5
inkberry_dbc,die_area_um2,57788.1
inkberry_dbc,excepted_endpoints,20
inkberry_dbc,exceptions,3
inkberry_dbc,hold_slack_ns,0.004243
inkberry_dbc,period_ns,0.709
inkberry_dbc,power_mw,137.621
inkberry_dbc,setup_slack_ns,0.010682
inkberry_dbc,synth_cells,16261
inkberry_dbc,timed_endpoints,28136
inkberry_dbc,wire_length_um,513291
inkberry_dbc16,bench_cross_group_drain_words_per_kcycle,333
inkberry_dbc16,bench_cycles,107789
inkberry_dbc16,bench_doorbells_per_kcycle,3625
inkberry_dbc16,bench_verdict_latency_cycles,7
inkberry_dbc16,bench_workload_window_end_ns,56078.4
inkberry_dbc16,bench_workload_window_start_ns,50270.2
inkberry_dbc16,cell_area_um2,4606.04
inkberry_dbc16,core_area_um2,75860.2
inkberry_dbc16,die_area_um2,77088.3
inkberry_dbc16,excepted_endpoints,24
inkberry_dbc16,exceptions,3
inkberry_dbc16,hold_slack_ns,0.006506
inkberry_dbc16,period_ns,0.709
inkberry_dbc16,power_mw,159.496
inkberry_dbc16,setup_slack_ns,0.001387
inkberry_dbc16,synth_cells,18483
inkberry_dbc16,timed_endpoints,31170
inkberry_dbc16,wire_length_um,591712
