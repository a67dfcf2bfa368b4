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
