name,figure,value
l2_bank,bench_beats_per_cycle,1.001
l2_bank,bench_hit_latency_cycles,10
l2_bank,bench_probe_latency_cycles,14
l2_bank,bench_store_beats_per_cycle,1.002
l2_bank,cell_area_um2,6311.1
l2_bank,core_area_um2,39521.8
l2_bank,die_area_um2,39818.1
l2_bank,excepted_endpoints,0
l2_bank,exceptions,2
l2_bank,hold_slack_ns,0.011763
l2_bank,period_ns,0.889
l2_bank,power_mw,92.7873
l2_bank,setup_slack_ns,0.007683
l2_bank,synth_cells,27269
l2_bank,timed_endpoints,36004
l2_bank,wire_length_um,623696
purlin_l2,bench_beats_per_cycle,1.001
purlin_l2,bench_hit_latency_cycles,10
purlin_l2,bench_probe_latency_cycles,14
purlin_l2,bench_store_beats_per_cycle,1.002
purlin_l2,cell_area_um2,11940.1
purlin_l2,core_area_um2,64788.4
purlin_l2,die_area_um2,420128
purlin_l2,excepted_endpoints,190
purlin_l2,exceptions,4
purlin_l2,hold_slack_ns,0.006242
purlin_l2,max_delays_ns,10.889
purlin_l2,period_ns,0.889
purlin_l2,power_mw,755.986
purlin_l2,setup_slack_ns,0.010301
purlin_l2,synth_cells,29408
purlin_l2,timed_endpoints,70553
purlin_l2,wire_length_um,2.77223e+06
