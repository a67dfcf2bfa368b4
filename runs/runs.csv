run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_or_note
first_synthesis,dbc_bank,synth,-23,,,,,2256.8,4187,16 banks; estimate; area incl. RAMs
first_synthesis,inkberry_dbc,synth,-381,,,,,3336.5,19961,16 banks; bank black box without Liberty; estimate
bank_port_budgets,dbc_bank,place,-53.9,-7101,,,,,4823,request control 430 / drain out 400 ps; ideal clock
bank_port_budgets,dbc_bank,place,7.7,0,,,,,,request control 340 / drain out 300 ps
bank_layout,dbc_bank,groute,,,,15% of die >100%,,,,no state region; failed
bank_layout,dbc_bank,groute,,,,13% of die >100%,,,,state region with cross-border synthesis; failed
bank_layout,dbc_bank,final,-6.8,-13.7,9.7,0,1,,,hierarchy kept; LVT only; M4 spacing at RAM corner
bank_layout,dbc_bank,final,20.6,0,14.3,0,0,823.5,5890,16 banks; RAM gap; SLVT 15.2%; hold margin 15
bank_layout,dbc_bank,final,1.2,0,13.2,0,0,,6765,12 banks; SLVT 17.0%
bank_layout,dbc_bank,final,1.9,0,12.6,0,0,878.1,6419,12 banks; clock gates sizable; SLVT 9.5%
bank_outline,dbc_bank,final,27.9,0,13.0,0,0,,6378,trial: req_qlocal RTL in the 25 um outline; req_qlocal unconstrained
bank_outline,dbc_bank,final,53.5,0,11.6,0,0,820.2,6222,trial: req_qlocal RTL at 30.672 x 127.44; req_qlocal unconstrained
bank_outline,dbc_bank,final,44.7,0,13.7,0,0,819.6,6195,RTL 2a9537f; 30.672 x 127.44; SLVT 1.4%; 74 s clean build
bank_signoff,dbc_bank,signoff,12.8,0,12.5,,0,880.9,6483,whole run 1; 25 um layout; FAIL mutants 23/30 and record
bank_signoff,dbc_bank,signoff,53.4,0,13.2,,0,801.6,5575,whole run 2 on 2a9537f; FAIL mutants 23/30 only; IR 0.75%
bank_top_budgets,dbc_bank,final,8.8,0,13.4,1 edge,0,825.3,6256,RTL d64daef; budgets from the routed top; input hold buffers 250 to 6; SLVT 13.5%
bank_top_budgets,dbc_bank,signoff,11.2,0,13.0,,0,807.2,5636,whole run --record; FAIL mutants 24/30 only; IR 0.79%; flat into banks +30.0
top_placement,inkberry_dbc,place,-31.1,-118,-9.5,1.1% die>100%,,3577,19993,temporary die 190.08x330.48; 25 um bank views; estimate
top_congestion,inkberry_dbc,place,,,,9.7% die>100%,,,,first floorplan at working outline; stand-in bank; 145% tightest
top_congestion,inkberry_dbc,place,,,,2.6% die>100%,,,,receive stage in south strip; drain groups; M7 0.288; bank views; 133%
top_route,inkberry_dbc,route,-40.7,-2237,7.3,,0,4312.4,26032,r5; clean build to detailed route 659 s at 4 threads; flow timing; SLVT 28.7%
top_signoff,inkberry_dbc,signoff,-25.7,-453.7,8.6,,0,4312.4,26063,r5 whole run 1 FAIL (21 passed); port skew 13.5 ps
top_route,inkberry_dbc,route,,,,7.0% die>100%,82,,,RTL d64daef with 03:39 bank views; stopped with 82 violations in the south strip centre
top_route,inkberry_dbc,route,,,,7% die>100%,,,,pitch 12 trial on frozen RTL and budget views; global route stopped after its repairs
top_route,inkberry_dbc,route,-66.1,-7137,,8% die>100%,,,24402,previous settings on budget views; global route stopped; estimate on global routes
bank_top_budgets,dbc_bank,final,44.7,0,13.7,0,0,819.6,6195,budgets rolled back; frozen RTL d64daef; same layout as 2a9537f
bank_signoff,dbc_bank,signoff,53.4,0,13.2,,0,801.6,5575,whole run on frozen RTL: SIGNOFF PASS (27 checks); mutants 28/30 and 20/20; IR 0.75%
top_final,inkberry_dbc,place,7.7,,-8.8,,,,,frozen RTL; rolled-back bank views; placement estimate at 6 threads
top_final,inkberry_dbc,final,-98.5,-4597,6.5,,0,4339.6,26997,frozen RTL; 0 router violations; receive wires over the bank rows; SLVT 23.5%; 6 threads
top_signoff,inkberry_dbc,signoff,-98.0,-1462,8.3,,0,4339.6,26997,whole run 2 on the final layout: receive setup and slew and drop fail; structure crossings parasitics power gatesim pass
top_ir,inkberry_dbc,signoff,,,,,,,,power and drop fed from a 50 um bump array: VDD 3.49% VSS 2.40% (share 1.5%)
bank_budgets_second,dbc_bank,final,6.8,0,11.9,,0,809.3,5644,measured budgets again; 29.808 um bank; flow figures
bank_budgets_second,dbc_bank,signoff,17.8,0,9.7,,0,809.3,5644,whole run: SIGNOFF PASS (27 checks); mutants 28/30 and 20/20; IR 0.89%
top_grid_drop,inkberry_dbc,final,21.5,0,7.9,,0,,,M8/M9 2.0 um every 6.0 um; eco stage; signoff --only slack electrical routing pass
top_grid_drop,inkberry_dbc,signoff,,,,,,,,drop with 17.17 mW a bank from 50 um bumps: check 5.47% VDD 6.63% VSS (tool: bank current at its centre row); estimate 1.79% and 1.49%
top_nodrc,inkberry_dbc,signoff,21.5,0,7.9,,0,4204.8,,every check but drc and record: 28 passed; ir open (tool); drc alone passed (top_drc)
top_whole_run,dbc_bank,signoff,17.8,0,9.7,,0,809.3,5644,clean rebuild; whole run: SIGNOFF PASS (27 checks); IR 0.88% VDD 0.89% VSS
top_whole_run,inkberry_dbc,signoff,21.5,0,7.9,,0,4204.8,25195,clean rebuild; whole run in one piece with drc: SIGNOFF OPEN (29 passed; ir open as the tool's); 19 min at 8 workers
top_test_gaps,inkberry_dbc,signoff,21.5,0,7.9,,0,4204.8,25195,twelve bench runs with hotqueue and drain: SIGNOFF OPEN (29 passed; ir open as the tool's); mutants 30/30 and 19/20; faults 3/3
release_1_0,dbc_bank,signoff,17.8,0,9.7,,0,809.3,5644,release run on 99210c6 from a fresh clone: SIGNOFF PASS (28 checks)
release_1_0,inkberry_dbc,signoff,21.5,0,7.9,,0,4204.8,25195,release run on 99210c6 from a fresh clone: SIGNOFF OPEN (30 passed; ir open as the tool's); own checks and views pass; 2284 s
top_hold,inkberry_dbc,final,12.6,0,10.0,,0,,22329,early clocks at the receive stage and ingress doorbell registers; HB3/HB4 for hold; margin 10 ps without padding; 931 hold buffers (3061 before); flow final report
top_hold,inkberry_dbc,signoff,23.3,0,4.0,,,,22329,--only slack clocks electrical: all pass; receive stage 27.9 ps ahead of the mean at SS (window 35.45); flat hold +2.8 ps at FF
release_1_1,dbc_bank,signoff,6.5,0,9.7,,0,743.0,4827,release run on 0dc48b8 from a fresh clone: SIGNOFF PASS (28 checks); 9.65 mW; 155 hold buffers
release_1_1,inkberry_dbc,signoff,18.7,0,8.6,,0,4063.2,23321,release run on 0dc48b8 from a fresh clone: SIGNOFF OPEN (30 passed; ir open as the tool's); 137.3 mW; 1102 hold buffers; own checks and views pass; 2309 s
bank_flow_gate,dbc_bank,final,9.8,0,2.3,,0,,4756,ready register held below the key RAM next to its pin; flow gate passes (final report -3.7 before); 105 hold buffers (155 before); flow final report
bank_flow_gate,dbc_bank,signoff,8.4,0,2.0,,,,4756,--only slack clocks electrical: all pass; req_ready +41.7 ps (+17.3 before); hold +2.0 ps at FF on a scan link (+9.7 before)
metal_change_rehearsal,dbc_bank,signoff,12.0,0,8.3,,0,,5066,run signoff_runs/rehearsal_key_refusal on the 1.2 layouts before 143f38b: key refusal flag on 4 spares of drain and 5 of cover_0 in metal alone; frozen equiv rtl routing drc lvs slack clocks electrical pass; 22 nets rerouted; no cell added or moved; stage 0.6 s
metal_change_rehearsal,inkberry_dbc,signoff,18.1,0,4.9,,0,,23870,run signoff_runs/rehearsal_coalesced_verdict on the 1.2 layouts before 143f38b: coalesced verdict 0x1 sent as 0x0 on the OA21 spares of cover_6 north_ingress cover_5 and cover_11; the same 9 checks pass; 16 nets rerouted; no cell added or moved; stage 7.1 s
metal_change_rehearsal_bank,inkberry_dbc,signoff,18.1,0,4.6,,0,,23870,run signoff_runs/bank_rehearsal_key_refusal on the 1.2 layouts before 143f38b: released top with the changed bank; the same 9 checks pass with frozen against the released DEF; flat +14.14 ps setup and +2.56 ps hold
metal_change_rehearsal,dbc_bank,signoff,12.9,0,1.9,,0,,5189,run signoff_runs/rehearsal_key_refusal on the 57260ce base: key refusal flag on 4 spares of drain and 5 of cover_0 in metal alone; frozen equiv rtl routing drc lvs slack clocks electrical pass; 22 nets rerouted; no cell added or moved; stage 0.6 s
metal_change_rehearsal,inkberry_dbc,signoff,8.8,0,6.5,,0,,23731,run signoff_runs/rehearsal_coalesced_verdict on the 57260ce base: coalesced verdict 0x1 sent as 0x0 on the OA21 spares of cover_6 north_verdict cover_5 and cover_11; the same 9 checks pass; 16 nets rerouted; no cell added or moved; stage 7.4 s
metal_change_rehearsal_bank,inkberry_dbc,signoff,8.4,0,6.5,,0,,23731,run signoff_runs/bank_rehearsal_key_refusal on the 57260ce base: released top with the changed bank; the same 9 checks pass with frozen against the released DEF; flat +7.56 ps setup and +6.76 ps hold
release_1_2,dbc_bank,signoff,13.7,0,2.0,,0,779.97,5189,release run on dcc87c9 from a fresh clone: SIGNOFF PASS (28 checks); 9.67 mW; 295 hold buffers; 136 spares
release_1_2,inkberry_dbc,signoff,8.8,0,6.5,,0,4185.8,23731,release run on dcc87c9 from a fresh clone: SIGNOFF OPEN (30 passed; ir open as the tool's); 137.7 mW; 1106 hold buffers; 680 spares; own checks and views pass; 2008 s
key_mismatch_alarm,dbc_bank,signoff,13.7,0,2.0,,0,779.97,5189,whole run with the release 1.3 testbench on 4725074 content: SIGNOFF PASS (27 checks); layout of release 1.2 unchanged; bench 15 of 15 with the alarm run; mutants 93.3% and 100%
key_mismatch_alarm,inkberry_dbc,signoff,8.75,0,6.4,,0,4185.76,23731,whole run on 4725074 content: release change in metal on the rebuilt release 1.2 top; SIGNOFF OPEN (30 passed; ir open as the tool's); frozen 0 changes and 70 nets rerouted; equiv passes; 32 spares taken; 137.746 mW; worst changed path +150.2 ps
top16_floorplan,inkberry_dbc16,synth,-57.3,-7522,,,,3199.5,18431,16 banks from rtl/ with DBC_NUM_BANKS=16 and the bank's first slow view; ideal estimate (layout estimate -4 ps); top area from the black-box run; estimate
top16_floorplan,inkberry_dbc16,place,10.8,,-5.7,2741 tracks over adjusted capacity; none short,,4355,,working outline 220.32x352.62; bank's first views; top cells and 16 x 2434 um2 of bank give the outline; estimate
top16_floorplan,inkberry_dbc16,place,-30.2,,-4.4,2210 over; none short,,,,outline 219.456x351.27 from the first placements; scan_out[0] from bank 0 to the east end of the south edge; estimate
top16_floorplan,inkberry_dbc16,place,-21.1,,-9.0,873 over; none short,,,,scan pins under their bank columns; estimate
top16_floorplan,inkberry_dbc16,cts,-60.1,,6.0,,,,,same placement; chain 23 ended in the north strip; 30 receive registers 37.7 ps ahead of the mean; estimate
top16_floorplan,inkberry_dbc16,place,60.6,0,-9.0,728 over; none short,,,,chains turned at their median; estimate
top16_floorplan,inkberry_dbc16,eco,14.67,0,10.00,2248 over in the flow's global route; none short,0,,26540,first full pass on the bank's first views: cts +2.46/+0.87; final +1.61/+0.76; 1266 hold buffers; SLVT 21.1%; drop estimate 1.66%/1.37%
top16_floorplan,inkberry_dbc16,signoff,20.4,,5.1,,,,,--only slack clocks electrical on the first views' eco layout: all pass (36 13 and 10 items); --early on its placement: 5 passed
top16_floorplan,inkberry_dbc16,eco,17.47,0,3.85,1712 over in the flow's global route; none short,0,,26878,whole flow again on the bank's second views: placed +24.5; cts -4.44/+10.0; final +8.45/-5.91; 1158 hold buffers; SLVT 21.8%; drop estimate 1.54%/1.40%
bank16_trial,dbc_bank16,synth,,,,,,2245.0,4134,derivative bank from rtl/ with DBC_NUM_BANKS=16; 987 registers; area incl. RAMs; same netlist as the released bank's
bank16_trial_1,dbc_bank16,final,2.06,0,10.65,,0,,5195,released budgets and floorplan in 25.92x151.2; sign-off slack +3.4/+10.1 ps; 375 hold buffers; SLVT 13.0%; first views
bank16_trial_2,dbc_bank16,final,-37.62,-6796.5,9.65,,0,,5227,budgets A from the placed derivative top (req_valid 465 data 605); req_valid to pending flags; 501 hold buffers
bank16_trial_3,dbc_bank16,final,-29.08,-1660.2,6.58,,,,5212,budgets A; picker cone in the rows below the key RAM; stage-3 inputs pushed into the column; dropped
bank16_trial_4,dbc_bank16,final,-8.41,-40.1,10.20,,,,5252,budgets B1 against the released top's clock-tree stage; sign-off -3.75/+8.43 ps; 452 hold buffers (402 on the drain outputs at -80 ps)
bank16_trial_5,dbc_bank16,place,,,,,,,,budgets B1; picker region over the whole strip overlapped the ready region; DPL-0036 on 18 cells; dropped
bank16_trial_6,dbc_bank16,final,-21.82,-501.5,6.32,,,,5249,budgets B1; picker pointer and credit registers behind own clock buffers; sign-off -13.1 ps on accept into the admin unit; dropped
bank16_trial_7,dbc_bank16,final,-8.41,-40.1,10.20,,,,5252,budgets B1; set_wire_rc -clock -layer M5 before the tree; layout identical to run 4; dropped
bank16_trial_8,dbc_bank16,final,-7.11,,7.02,,,,5401,budgets B1; SLVT clock buffers; sign-off -3.80/+6.66 ps; tree skew 42 ps; SLVT 18.4%; dropped
bank16_trial_9,dbc_bank16,final,-19.92,,4.40,,,,5158,budgets B1; picker cone and ready register over the whole strip; stage-3 and verdict registers pushed into the column; dropped
bank16_trial_10,dbc_bank16,final,-7.68,-44.9,10.54,1,0,766.4,5004,budgets B2 (released drain and init minimums); sign-off -0.97/+4.85 ps; 233 hold buffers; views used by the derivative top's routed base
bank16_trial_11,dbc_bank16,final,-8.50,,7.82,,,,5019,budgets B2; pointer and credit cone in the lowest 8 rows of the state region; sign-off -3.01 ps on hold-padded request inputs; dropped
bank16_trial_12,dbc_bank16,final,-0.03,-0.03,6.28,0,0,780.8,5188,budgets C from the routed derivative top; sign-off slack clocks electrical pass: +2.10/+6.11 ps; 359 hold buffers; SLVT 14.9%; final views
top16_floorplan,inkberry_dbc16,eco,21.09,0,7.85,3080 over in the flow's global route; none short,0,,26181,whole flow again on the bank's third views: placed +48.9; cts +8.47/+6.98; final +5.89/-1.99; 1070 hold buffers; SLVT 20.9%; drop estimate 1.34%/1.21%; 48 spare groups
top16_floorplan,inkberry_dbc16,signoff,32.7,,5.6,,,,,--only slack clocks electrical on the third views' eco layout: all pass (36 13 and 10 items); port skew 26.9 ps; --early on its placement: 5 passed
signoff16,dbc_bank16,signoff,2.10,0,6.11,,0,784.35,5188,whole run on e9cd48a's layout with --record: SIGNOFF PASS (27 checks); 8.643 mW; drop 0.81%/0.83%; mutants 93.3% and 100%; coverage 99.3%/99.2%
signoff16,inkberry_dbc16,signoff,32.69,0,5.58,,0,4552.4,26312,whole run on e9cd48a's layout with --record: SIGNOFF OPEN (29 passed; ir open as the tool's: 3.83% VDD at g_bank[0] and 3.74% VSS at g_bank[13]); 160.14 mW; faults 4 of 4; flat +31.89/+5.30 ps; make check-drop16 1.51%/1.67% for both levels
bank16_shape_a5,dbc_bank16,final,21.0,,11.3,,0,,,stack turned (state RAM low; key RAM north); state and request regions; measured loads and drivers; budgets of pass 1; sign-off slack clocks electrical +18.7/+10.8 ps
bank16_shape_a7,dbc_bank16,final,4.7,,9.0,,0,,,request stage clocked 25 ps late through a BUFx2; budgets of pass 2; sign-off -4.6 ps hold at SS on the request inputs; dropped
bank16_shape_b8,dbc_bank16,final,11.0,,4.4,,0,,,lag 20 ps; budgets from the envelope of passes 1 to 4; sign-off +12.4/+3.9 ps; key RAM clock gate 46.5 um from a spare group
bank16_shape_b10,dbc_bank16,final,13.3,,9.1,,0,,4924,RAM clock gates placed before the spares; lag 12 ps; sign-off +16.5/+5.5 ps; 114 hold buffers
bank16_shape_b12,dbc_bank16,final,15.9,0,3.2,7 over adjusted capacity; none short,0,759.4,4960,final: loads of the envelope; request clock at or after its lag; sign-off slack clocks electrical +15.6/+4.3 ps; 204 hold buffers; SLVT 17.5%; spares 136 (2.74%)
bank16_shape_top,inkberry_dbc16,eco,5.03,,10.06,,0,,26975,derivative top on the b12 views: before the eco +3.58/+0.15 ps; 1551 hold buffers; SLVT 23.2%; budget pass 8 inside but drain (327 against 255 ps) req_valid (473.3 against 470) init_done (470.5 against 470); flat setup at SS +37.1 ps and hold at FF +23.9 ps on bank port paths with flow parasitics
signoff16_shape,dbc_bank16,signoff,15.58,0,4.29,,0,759.44,4960,whole run on the b12 layout with --record: SIGNOFF PASS (27 checks); 8.593 mW; drop 0.62%; clock latency 155.4 ps; mutants 93.3% and 100%; coverage 99.3%/99.2%
closure16_spares_1,inkberry_dbc16,eco,16.77,0,9.99,,0,,,cover groups outside in by most cells in all at up to the full reach: 38 groups and 646 spares; groups in threes; dropped
closure16_spares_2,inkberry_dbc16,eco,11.27,0,7.10,,0,,26489,outside in by cells around the served cell at up to the full reach: 33 groups and 561 spares (2.12%); final spacing 27.30 um after the eco moved output1855; dropped
closure16_spares_3,inkberry_dbc16,eco,-294.95,,7.44,,0,,,three quarters of the reach: 37 groups; tree with inverters at levels 1 and 2; early clock stopped; with the falling arrival the port paths missed by 296 ps; dropped
closure16_spares_4,inkberry_dbc16,eco,18.01,0,7.75,,0,,26748,as 3 with a tree of LVT buffers (-buf_list): final spacing 34.32 um (hold28369 at the south-east corner); 1248 hold buffers; dropped
closure16_spares_5,inkberry_dbc16,eco,17.10,0,4.00,,0,,26511,as 4 with the rows covered too: 41 groups and 697 spares (2.63%); final 23.09 um; sign-off clocks fail: port skew 38.3 ps (u_rx_stage); dropped
closure16_spares_6,inkberry_dbc16,eco,12.68,0,9.82,,0,,26609,as 5 with the tree without inverters: 2.62%; final 23.06 um; sign-off clocks fail: port skew 39.4 ps (u_rx_stage); dropped
closure16_control,inkberry_dbc16,eco,15.95,0,10.05,,0,,25998,densest first with the tree built without inverters: 48 groups; SLVT 21.9%; diagnosis of the SLVT share only
closure16,inkberry_dbc16,eco,21.14,0,8.42,3531 in the flow's final global route,0,,26599,kept: as 3 with the tree without inverters: 37 groups and 629 spares (2.36%); farthest cell 22.49/24.44 um; 1052 hold buffers; SLVT 23.4%
closure16,inkberry_dbc16,signoff,34.57,0,0.11,,,,26599,--only slack clocks electrical on the kept layout: all pass (36 13 and 10 items); port skew 27.1 ps; worst hold rx_in_data[553] at FF; flat +35.10/+0.50 ps
release2_record,dbc_bank16,signoff,3.84,0,2.92,,0,758.5,4937,whole run of the pass-9 bank with --record at 6228ffc's layout: SIGNOFF PASS (27 checks); 8.590 mW; drop 0.46%/0.53%; 200 hold buffers; SLVT 16.8%; spares 136 (2.75%)
release2_record,inkberry_dbc16,signoff,15.53,0,6.53,,0,4538.0,26300,whole run with --record at 6228ffc's layout: SIGNOFF OPEN (29 passed incl. the die-area goal; ir open as the tool's: 3.81% VDD at g_bank[0] and 3.71% VSS at g_bank[13]); 159.36 mW; flat +16.23/+6.17 ps; 1358 hold buffers; SLVT 19.6%; spares 646 (2.46%); make check-drop16 1.15%/1.38%
release2,dbc_bank16,signoff,3.84,0,2.92,,0,758.5,4937,release run of 41e71cc from a fresh clone: make signoff-16 exit 0 in 2244 s; SIGNOFF PASS (27); DEFs equal to the recorded build
release2,inkberry_dbc16,signoff,15.53,0,6.53,,0,4538.0,26300,release run of 41e71cc: SIGNOFF OPEN (29 passed incl. the die-area goal; ir open as the tool's 3.81%/3.71%); own checks and views' checks pass; make signoff exit 0 in 1606 s with release 1.3's DEFs byte-equal
interface21,dbc_bank16,signoff,9.33,0,7.08,,0,762.0,5002,whole run with --record of the layout of 92900ca (bank supply pins on its M6 straps): SIGNOFF PASS (27); drop 0.74%/0.61%; 8.58 mW; 193 hold buffers; SLVT 17.4%; 136 spares (2.72%)
interface21,inkberry_dbc16,signoff,23.82,0,3.77,,0,4589.7,26509,whole run with --record of the layout of 92900ca (top timed by the contract's bank views in its layout flow): SIGNOFF PASS (30); drop 0.77%/0.97%; 159.56 mW; flat +24.04/+3.83 ps; 1057 hold buffers; SLVT 22.4% (18.6% all); 680 spares (2.57%); make check-contract16 pass
reset_handshake,inkberry_dbc,eco,0.68,0,8.87,,0,,,top from rtl/ with the reset mend (c3d14fb): flow extraction; rst_n to ready +28.1 ps; hold buffer on rx_out_data[6] moved 13.3 um towards its spare group
reset_handshake,inkberry_dbc16,eco,2.78,0,10.10,,0,,,reset mend with the tree's own bank clock drivers: flow extraction; bank insertion 134.6 to 147.5 ps at SS (contract check fails)
reset_handshake,inkberry_dbc16,eco,-13.0,,9.6,,0,,,bank clock drivers upsized and split after the tree: eco did not converge (-13.0 to -32.1 ps over five rounds); rst_n to ready -8.6 ps
reset_handshake,inkberry_dbc16,eco,9.02,0,9.69,,0,,,BUFx16f before the tree at each bank clock pin and BUFx2 before each ready register (c3d14fb): bank insertion 136.3 to 136.4 ps; rst_n +17.3 ps
release14_run,dbc_bank,signoff,13.74,0,2.02,,0,780.0,5189,make signoff on a fresh clone of c3d14fb: SIGNOFF PASS (27); 9.67 mW; drop 0.58%/0.54%; DEF as release 1.3's
release14_run,inkberry_dbc,signoff,10.68,0,4.24,,0,4178.4,24400,make signoff on a fresh clone of c3d14fb: SIGNOFF OPEN (29 passed; ir open as the tool's 3.09%/3.77%); 137.62 mW; flat +9.55/+4.07 ps; 1100 hold buffers; SLVT 23.4%; 731 spares (3.00%); check-drop 1.17%/1.30%; stopped at the clock tree check's bad inputs, remaining steps passed at b03f58d
release21_try,inkberry_dbc16,signoff,,,,,0,,,make signoff-16 on a fresh clone of c3d14fb: SIGNOFF FAIL (28 passed; port skew 37.7 ps at the ready registers, slew 340 ps at u_reg_port.wdata_q[27])
release21_try,inkberry_dbc16,signoff,1.39,0,6.5,,0,,27244,make signoff-16 on a fresh clone of cf5f66c: SIGNOFF PASS (30); stopped at check-contract16's work folder, then at the unloaded-driver table
release21,dbc_bank16,signoff,9.33,0,7.08,,0,762.0,5002,release run of 4ed8aa9 from a fresh clone: make signoff-16 exit 0 in 3190 s; SIGNOFF PASS (27); DEF equal to the working build
release21,inkberry_dbc16,signoff,1.39,0,6.51,,0,4606.0,27244,release run of 4ed8aa9: SIGNOFF PASS (30); 159.50 mW; flat +1.11/+6.48 ps; clock tree 34.0 ps; 1965 hold buffers; SLVT 21.6% (18.4% all); 680 spares (2.50%); check-drop16 1.17%/1.19% top, 1.30%/1.20% both levels; contract check pass
