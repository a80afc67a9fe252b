name,figure,value
conger_mpe,bench_slot_cycles,4399
conger_mpe,cell_area_um2,1.76809e+06
conger_mpe,core_area_um2,3.52642e+06
conger_mpe,die_area_um2,3.6311e+06
conger_mpe,excepted_endpoints,50534
conger_mpe,exceptions,12
conger_mpe,hold_slack_ns,0.03886
conger_mpe,max_delays_ns,47.692
conger_mpe,period_ns,7.692
conger_mpe,power_mw,104.613
conger_mpe,setup_slack_ns,0.467011
conger_mpe,synth_cells,102267
conger_mpe,timed_endpoints,116046
conger_mpe,wire_length_um,4.69489e+06
