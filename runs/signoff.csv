name,figure,value
eif,bench_latency_cycles,11
eif,bench_throughput_pct,100
eif,cell_area_um2,4502
eif,core_area_um2,34446.6
eif,die_area_um2,36113.6
eif,excepted_endpoints,6982
eif,exceptions,15
eif,hold_slack_ns,0.005132
eif,max_delays_ns,1
eif,multicycles,4
eif,period_ns,1
eif,power_mw,92.3118
eif,setup_slack_ns,0.188828
eif,synth_cells,20752
eif,timed_endpoints,33459
eif,wire_length_um,354419
