name,figure,value
naxos_gemv,bench_throughput_pct,96.3
naxos_gemv,cell_area_um2,7286.4
naxos_gemv,core_area_um2,32519.2
naxos_gemv,die_area_um2,34128.9
naxos_gemv,excepted_endpoints,104
naxos_gemv,exceptions,14
naxos_gemv,hold_slack_ns,0.009607
naxos_gemv,max_delays_ns,1
naxos_gemv,period_ns,1
naxos_gemv,power_mw,75.9989
naxos_gemv,setup_slack_ns,0.049576
naxos_gemv,synth_cells,35031
naxos_gemv,timed_endpoints,42500
naxos_gemv,wire_length_um,490138
naxos_gemv_eco,bench_throughput_pct,96.3
naxos_gemv_eco,cell_area_um2,7288.19
naxos_gemv_eco,core_area_um2,32519.2
naxos_gemv_eco,die_area_um2,34128.9
naxos_gemv_eco,excepted_endpoints,108
naxos_gemv_eco,exceptions,14
naxos_gemv_eco,hold_slack_ns,0.009607
naxos_gemv_eco,max_delays_ns,1
naxos_gemv_eco,period_ns,1
naxos_gemv_eco,power_mw,75.9895
naxos_gemv_eco,setup_slack_ns,0.049577
naxos_gemv_eco,synth_cells,34885
naxos_gemv_eco,timed_endpoints,42516
naxos_gemv_eco,wire_length_um,491088
naxos_gemv_v2,bench_throughput_pct,96.3
naxos_gemv_v2,cell_area_um2,7115.48
naxos_gemv_v2,core_area_um2,25367.5
naxos_gemv_v2,die_area_um2,26788.1
naxos_gemv_v2,excepted_endpoints,108
naxos_gemv_v2,exceptions,14
naxos_gemv_v2,hold_slack_ns,0.007713
naxos_gemv_v2,max_delays_ns,1
naxos_gemv_v2,period_ns,1
naxos_gemv_v2,power_mw,75.0622
naxos_gemv_v2,setup_slack_ns,0.05046
naxos_gemv_v2,synth_cells,34885
naxos_gemv_v2,timed_endpoints,42516
naxos_gemv_v2,wire_length_um,492589
naxos_gemv_v3,bench_throughput_pct,96.3
naxos_gemv_v3,cell_area_um2,7217.77
naxos_gemv_v3,core_area_um2,25367.5
naxos_gemv_v3,die_area_um2,26788.1
naxos_gemv_v3,excepted_endpoints,108
naxos_gemv_v3,exceptions,14
naxos_gemv_v3,hold_slack_ns,0.007266
naxos_gemv_v3,max_delays_ns,1.833
naxos_gemv_v3,period_ns,0.833
naxos_gemv_v3,power_mw,90.4402
naxos_gemv_v3,setup_slack_ns,0.031022
naxos_gemv_v3,synth_cells,35755
naxos_gemv_v3,timed_endpoints,42516
naxos_gemv_v3,wire_length_um,506930
naxos_gemv_v3_1,bench_throughput_pct,95.8
naxos_gemv_v3_1,cell_area_um2,7240.27
naxos_gemv_v3_1,core_area_um2,25367.5
naxos_gemv_v3_1,die_area_um2,26788.1
naxos_gemv_v3_1,excepted_endpoints,393
naxos_gemv_v3_1,exceptions,14
naxos_gemv_v3_1,hold_slack_ns,0.003915
naxos_gemv_v3_1,max_delays_ns,11.833
naxos_gemv_v3_1,period_ns,0.833
naxos_gemv_v3_1,power_mw,70.6583
naxos_gemv_v3_1,setup_slack_ns,0.017298
naxos_gemv_v3_1,synth_cells,36673
naxos_gemv_v3_1,timed_endpoints,52354
naxos_gemv_v3_1,wire_length_um,487059
