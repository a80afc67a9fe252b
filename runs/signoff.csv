name,figure,value
conger_mpe,bench_slot_cycles,4399
conger_mpe,cell_area_um2,1.74551e+06
conger_mpe,core_area_um2,3.52642e+06
conger_mpe,die_area_um2,3.6311e+06
conger_mpe,excepted_endpoints,50138
conger_mpe,exceptions,12
conger_mpe,hold_slack_ns,0.076655
conger_mpe,max_delays_ns,47.692
conger_mpe,period_ns,7.692
conger_mpe,power_mw,103.412
conger_mpe,setup_slack_ns,0.391698
conger_mpe,synth_cells,100372
conger_mpe,timed_endpoints,115155
conger_mpe,wire_length_um,4.61554e+06
