name,figure,value
tsu,bench_hit_latency_cycles,17
tsu,bench_throughput_pct,100
tsu,cell_area_um2,7722.43
tsu,core_area_um2,29464.6
tsu,die_area_um2,31336.6
tsu,excepted_endpoints,3460
tsu,exceptions,11
tsu,hold_slack_ns,0.00361
tsu,max_delays_ns,6.0251
tsu,period_ns,0.8417
tsu,power_mw,92.7453
tsu,setup_slack_ns,0.020294
tsu,synth_cells,43698
tsu,timed_endpoints,47215
tsu,wire_length_um,372505
tsu_b0,bench_hit_latency_cycles,17
tsu_b0,bench_throughput_pct,100
tsu_b0,cell_area_um2,7722.43
tsu_b0,core_area_um2,29464.6
tsu_b0,die_area_um2,31336.6
tsu_b0,excepted_endpoints,3462
tsu_b0,exceptions,11
tsu_b0,hold_slack_ns,0.003802
tsu_b0,max_delays_ns,6.0251
tsu_b0,period_ns,0.8417
tsu_b0,power_mw,92.7503
tsu_b0,setup_slack_ns,0.020453
tsu_b0,synth_cells,43670
tsu_b0,timed_endpoints,47220
tsu_b0,wire_length_um,373397
tsu_l4,bench_hit_latency_cycles,16
tsu_l4,bench_throughput_pct,100
tsu_l4,cell_area_um2,8063.57
tsu_l4,core_area_um2,30067.3
tsu_l4,die_area_um2,31969.7
tsu_l4,excepted_endpoints,3450
tsu_l4,exceptions,11
tsu_l4,hold_slack_ns,0.005396
tsu_l4,max_delays_ns,6.0251
tsu_l4,period_ns,0.8417
tsu_l4,power_mw,92.9839
tsu_l4,setup_slack_ns,0.016014
tsu_l4,synth_cells,45649
tsu_l4,timed_endpoints,48054
tsu_l4,wire_length_um,449701
tsu_l4p,bench_hit_latency_cycles,18
tsu_l4p,bench_layer_pct,107.25
tsu_l4p,bench_throughput_pct,100
tsu_l4p,cell_area_um2,9948.71
tsu_l4p,core_area_um2,35853.8
tsu_l4p,die_area_um2,37916.2
tsu_l4p,excepted_endpoints,5148
tsu_l4p,exceptions,11
tsu_l4p,hold_slack_ns,0.004693
tsu_l4p,max_delays_ns,6.0251
tsu_l4p,period_ns,0.8417
tsu_l4p,power_mw,115.325
tsu_l4p,setup_slack_ns,0.006142
tsu_l4p,synth_cells,58156
tsu_l4p,timed_endpoints,56591
tsu_l4p,wire_length_um,525261
tsu_l4p_lp,bench_hit_latency_cycles,18
tsu_l4p_lp,bench_layer_pct,107.25
tsu_l4p_lp,bench_throughput_pct,100
tsu_l4p_lp,cell_area_um2,9928.32
tsu_l4p_lp,core_area_um2,35853.8
tsu_l4p_lp,die_area_um2,37916.2
tsu_l4p_lp,excepted_endpoints,5214
tsu_l4p_lp,exceptions,11
tsu_l4p_lp,hold_slack_ns,0.004159
tsu_l4p_lp,max_delays_ns,6.0251
tsu_l4p_lp,period_ns,0.8417
tsu_l4p_lp,power_mw,77.1945
tsu_l4p_lp,setup_slack_ns,0.021295
tsu_l4p_lp,synth_cells,56765
tsu_l4p_lp,timed_endpoints,56772
tsu_l4p_lp,wire_length_um,522814
tsu_l4p_lp_hs,bench_hit_latency_cycles,18
tsu_l4p_lp_hs,bench_layer_pct,107.25
tsu_l4p_lp_hs,bench_throughput_pct,100
tsu_l4p_lp_hs,cell_area_um2,11065.4
tsu_l4p_lp_hs,core_area_um2,35853.8
tsu_l4p_lp_hs,die_area_um2,37916.2
tsu_l4p_lp_hs,excepted_endpoints,5246
tsu_l4p_lp_hs,exceptions,11
tsu_l4p_lp_hs,hold_slack_ns,0.001313
tsu_l4p_lp_hs,max_delays_ns,5.8076
tsu_l4p_lp_hs,period_ns,0.7692
tsu_l4p_lp_hs,power_mw,81.3003
tsu_l4p_lp_hs,setup_slack_ns,0.027818
tsu_l4p_lp_hs,synth_cells,64841
tsu_l4p_lp_hs,timed_endpoints,59714
tsu_l4p_lp_hs,wire_length_um,566905
tsu_l4p_lp_hs_ar,bench_hit_latency_cycles,18
tsu_l4p_lp_hs_ar,bench_layer_pct,107.25
tsu_l4p_lp_hs_ar,bench_throughput_pct,100
tsu_l4p_lp_hs_ar,cell_area_um2,11038.3
tsu_l4p_lp_hs_ar,core_area_um2,32097.5
tsu_l4p_lp_hs_ar,die_area_um2,34071.8
tsu_l4p_lp_hs_ar,excepted_endpoints,5246
tsu_l4p_lp_hs_ar,exceptions,11
tsu_l4p_lp_hs_ar,hold_slack_ns,0.003596
tsu_l4p_lp_hs_ar,max_delays_ns,5.8076
tsu_l4p_lp_hs_ar,period_ns,0.7692
tsu_l4p_lp_hs_ar,power_mw,81.3321
tsu_l4p_lp_hs_ar,setup_slack_ns,0.024116
tsu_l4p_lp_hs_ar,synth_cells,64841
tsu_l4p_lp_hs_ar,timed_endpoints,59714
tsu_l4p_lp_hs_ar,wire_length_um,580230
