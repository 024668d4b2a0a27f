name,figure,value
eif,bench_latency_cycles,11
eif,bench_throughput_pct,100
eif,cell_area_um2,4589.19
eif,core_area_um2,34446.6
eif,die_area_um2,36113.6
eif,excepted_endpoints,6982
eif,exceptions,15
eif,hold_slack_ns,0.004599
eif,max_delays_ns,1
eif,multicycles,4
eif,period_ns,1
eif,power_mw,92.3732
eif,setup_slack_ns,0.118024
eif,synth_cells,20869
eif,timed_endpoints,33465
eif,wire_length_um,359944
eif_1250mhz,bench_latency_cycles,11
eif_1250mhz,bench_throughput_pct,100
eif_1250mhz,cell_area_um2,4562.15
eif_1250mhz,core_area_um2,34446.6
eif_1250mhz,die_area_um2,36113.6
eif_1250mhz,excepted_endpoints,6982
eif_1250mhz,exceptions,15
eif_1250mhz,hold_slack_ns,0.004505
eif_1250mhz,max_delays_ns,0.8
eif_1250mhz,multicycles,4
eif_1250mhz,period_ns,0.8
eif_1250mhz,power_mw,114.445
eif_1250mhz,setup_slack_ns,0.007101
eif_1250mhz,synth_cells,20869
eif_1250mhz,timed_endpoints,33435
eif_1250mhz,wire_length_um,360513
eif_lanes3,bench_latency_cycles,11
eif_lanes3,bench_throughput_pct,100
eif_lanes3,cell_area_um2,6817.13
eif_lanes3,core_area_um2,51126.4
eif_lanes3,die_area_um2,53152.9
eif_lanes3,excepted_endpoints,9356
eif_lanes3,exceptions,15
eif_lanes3,hold_slack_ns,0.004966
eif_lanes3,max_delays_ns,1
eif_lanes3,multicycles,4
eif_lanes3,period_ns,1
eif_lanes3,power_mw,141.026
eif_lanes3,setup_slack_ns,0.137061
eif_lanes3,synth_cells,29634
eif_lanes3,timed_endpoints,47915
eif_lanes3,wire_length_um,621107
eif_mtu_tags,bench_latency_cycles,11
eif_mtu_tags,bench_throughput_pct,100
eif_mtu_tags,cell_area_um2,4508.41
eif_mtu_tags,core_area_um2,34446.6
eif_mtu_tags,die_area_um2,36113.6
eif_mtu_tags,excepted_endpoints,6982
eif_mtu_tags,exceptions,15
eif_mtu_tags,hold_slack_ns,0.005131
eif_mtu_tags,max_delays_ns,1
eif_mtu_tags,multicycles,4
eif_mtu_tags,period_ns,1
eif_mtu_tags,power_mw,92.3819
eif_mtu_tags,setup_slack_ns,0.140552
eif_mtu_tags,synth_cells,20715
eif_mtu_tags,timed_endpoints,33459
eif_mtu_tags,wire_length_um,357137
