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
conger_mpe3,bench_slot_cycles,4436
conger_mpe3,cell_area_um2,2.39362e+06
conger_mpe3,core_area_um2,4.65054e+06
conger_mpe3,die_area_um2,4.77117e+06
conger_mpe3,excepted_endpoints,66242
conger_mpe3,exceptions,12
conger_mpe3,hold_slack_ns,0.052498
conger_mpe3,max_delays_ns,47.692
conger_mpe3,period_ns,7.692
conger_mpe3,power_mw,127.525
conger_mpe3,setup_slack_ns,0.308831
conger_mpe3,synth_cells,142072
conger_mpe3,timed_endpoints,151571
conger_mpe3,wire_length_um,6.59444e+06
conger_mpe3_v3,bench_burst_count,60
conger_mpe3_v3,bench_converged_bursts,31
conger_mpe3_v3,bench_converged_pair_bursts,19
conger_mpe3_v3,bench_converged_single_bursts,12
conger_mpe3_v3,bench_pair_burst_count,48
conger_mpe3_v3,bench_single_burst_count,12
conger_mpe3_v3,bench_slot_cycles,4865
conger_mpe3_v3,cell_area_um2,2.6156e+06
conger_mpe3_v3,core_area_um2,4.65054e+06
conger_mpe3_v3,die_area_um2,4.77117e+06
conger_mpe3_v3,excepted_endpoints,73012
conger_mpe3_v3,exceptions,12
conger_mpe3_v3,hold_slack_ns,0.047159
conger_mpe3_v3,max_delays_ns,47.692
conger_mpe3_v3,pair_burst_convergence,0.395833
conger_mpe3_v3,period_ns,7.692
conger_mpe3_v3,power_mw,131.335
conger_mpe3_v3,setup_slack_ns,0.315295
conger_mpe3_v3,single_burst_convergence,1
conger_mpe3_v3,synth_cells,154180
conger_mpe3_v3,timed_endpoints,166769
conger_mpe3_v3,wire_length_um,7.01534e+06
conger_mpe_1_3,bench_slot_cycles,4399
conger_mpe_1_3,cell_area_um2,1.77491e+06
conger_mpe_1_3,core_area_um2,3.52642e+06
conger_mpe_1_3,die_area_um2,3.6311e+06
conger_mpe_1_3,excepted_endpoints,50770
conger_mpe_1_3,exceptions,12
conger_mpe_1_3,hold_slack_ns,0.026089
conger_mpe_1_3,max_delays_ns,47.692
conger_mpe_1_3,period_ns,7.692
conger_mpe_1_3,power_mw,101.153
conger_mpe_1_3,setup_slack_ns,0.387712
conger_mpe_1_3,synth_cells,102702
conger_mpe_1_3,timed_endpoints,116577
conger_mpe_1_3,wire_length_um,4.77221e+06
conger_mpe_eco1,bench_slot_cycles,4399
conger_mpe_eco1,cell_area_um2,1.77621e+06
conger_mpe_eco1,core_area_um2,3.52642e+06
conger_mpe_eco1,die_area_um2,3.6311e+06
conger_mpe_eco1,excepted_endpoints,50630
conger_mpe_eco1,exceptions,12
conger_mpe_eco1,hold_slack_ns,0.03886
conger_mpe_eco1,max_delays_ns,47.692
conger_mpe_eco1,period_ns,7.692
conger_mpe_eco1,power_mw,101.681
conger_mpe_eco1,setup_slack_ns,0.36459
conger_mpe_eco1,synth_cells,103012
conger_mpe_eco1,timed_endpoints,116262
conger_mpe_eco1,wire_length_um,4.75333e+06
conger_mpe_eco2,bench_slot_cycles,4399
conger_mpe_eco2,cell_area_um2,1.77613e+06
conger_mpe_eco2,core_area_um2,3.52642e+06
conger_mpe_eco2,die_area_um2,3.6311e+06
conger_mpe_eco2,excepted_endpoints,50630
conger_mpe_eco2,exceptions,12
conger_mpe_eco2,hold_slack_ns,0.03886
conger_mpe_eco2,max_delays_ns,47.692
conger_mpe_eco2,period_ns,7.692
conger_mpe_eco2,power_mw,101.598
conger_mpe_eco2,setup_slack_ns,0.390375
conger_mpe_eco2,synth_cells,103012
conger_mpe_eco2,timed_endpoints,116262
conger_mpe_eco2,wire_length_um,4.74378e+06
conger_mpe_v3,bench_burst_count,60
conger_mpe_v3,bench_converged_bursts,31
conger_mpe_v3,bench_converged_pair_bursts,19
conger_mpe_v3,bench_converged_single_bursts,12
conger_mpe_v3,bench_pair_burst_count,48
conger_mpe_v3,bench_single_burst_count,12
conger_mpe_v3,bench_slot_cycles,4681
conger_mpe_v3,cell_area_um2,1.92306e+06
conger_mpe_v3,core_area_um2,3.52642e+06
conger_mpe_v3,die_area_um2,3.6311e+06
conger_mpe_v3,excepted_endpoints,55260
conger_mpe_v3,exceptions,12
conger_mpe_v3,hold_slack_ns,0.030964
conger_mpe_v3,max_delays_ns,47.692
conger_mpe_v3,pair_burst_convergence,0.395833
conger_mpe_v3,period_ns,7.692
conger_mpe_v3,power_mw,105.646
conger_mpe_v3,setup_slack_ns,0.382651
conger_mpe_v3,single_burst_convergence,1
conger_mpe_v3,synth_cells,110805
conger_mpe_v3,timed_endpoints,126648
conger_mpe_v3,wire_length_um,4.94845e+06
