name,figure,value
tsu,bench_hit_latency_cycles,17
tsu,bench_throughput_pct,100
tsu,cell_area_um2,7780.49
tsu,core_area_um2,29464.6
tsu,die_area_um2,31336.6
tsu,excepted_endpoints,3456
tsu,exceptions,12
tsu,hold_slack_ns,0.003069
tsu,max_delays_ns,6.0251
tsu,period_ns,0.8417
tsu,power_mw,92.6394
tsu,setup_slack_ns,0.028876
tsu,synth_cells,44480
tsu,timed_endpoints,38126
tsu,wire_length_um,381622
tsu_b0,bench_hit_latency_cycles,17
tsu_b0,bench_throughput_pct,100
tsu_b0,cell_area_um2,7780.49
tsu_b0,core_area_um2,29464.6
tsu_b0,die_area_um2,31336.6
tsu_b0,excepted_endpoints,3458
tsu_b0,exceptions,12
tsu_b0,hold_slack_ns,0.003073
tsu_b0,max_delays_ns,6.0251
tsu_b0,period_ns,0.8417
tsu_b0,power_mw,92.6444
tsu_b0,setup_slack_ns,0.028876
tsu_b0,synth_cells,44312
tsu_b0,timed_endpoints,38130
tsu_b0,wire_length_um,382390
tsu_l4,bench_hit_latency_cycles,16
tsu_l4,bench_throughput_pct,100
tsu_l4,cell_area_um2,8054.79
tsu_l4,core_area_um2,30067.3
tsu_l4,die_area_um2,31969.7
tsu_l4,excepted_endpoints,3446
tsu_l4,exceptions,12
tsu_l4,hold_slack_ns,0.005265
tsu_l4,max_delays_ns,6.0251
tsu_l4,period_ns,0.8417
tsu_l4,power_mw,92.8416
tsu_l4,setup_slack_ns,0.019252
tsu_l4,synth_cells,46273
tsu_l4,timed_endpoints,38794
tsu_l4,wire_length_um,456985
tsu_l4p,bench_hit_latency_cycles,18
tsu_l4p,bench_layer_pct,107.25
tsu_l4p,bench_throughput_pct,100
tsu_l4p,cell_area_um2,9925.32
tsu_l4p,core_area_um2,35853.8
tsu_l4p,die_area_um2,37916.2
tsu_l4p,excepted_endpoints,5144
tsu_l4p,exceptions,12
tsu_l4p,hold_slack_ns,0.000416
tsu_l4p,max_delays_ns,6.0251
tsu_l4p,period_ns,0.8417
tsu_l4p,power_mw,115.005
tsu_l4p,setup_slack_ns,0.030085
tsu_l4p,synth_cells,57609
tsu_l4p,timed_endpoints,45682
tsu_l4p,wire_length_um,512748
tsu_l4p_lp,bench_hit_latency_cycles,18
tsu_l4p_lp,bench_layer_pct,107.25
tsu_l4p_lp,bench_throughput_pct,100
tsu_l4p_lp,cell_area_um2,9728.02
tsu_l4p_lp,core_area_um2,35853.8
tsu_l4p_lp,die_area_um2,37916.2
tsu_l4p_lp,excepted_endpoints,5210
tsu_l4p_lp,exceptions,12
tsu_l4p_lp,hold_slack_ns,0.002531
tsu_l4p_lp,max_delays_ns,6.0251
tsu_l4p_lp,period_ns,0.8417
tsu_l4p_lp,power_mw,77.0316
tsu_l4p_lp,setup_slack_ns,0.017694
tsu_l4p_lp,synth_cells,55772
tsu_l4p_lp,timed_endpoints,45802
tsu_l4p_lp,wire_length_um,515300
tsu_l4p_lp_hs,bench_hit_latency_cycles,18
tsu_l4p_lp_hs,bench_layer_pct,107.25
tsu_l4p_lp_hs,bench_throughput_pct,100
tsu_l4p_lp_hs,cell_area_um2,10907
tsu_l4p_lp_hs,core_area_um2,35853.8
tsu_l4p_lp_hs,die_area_um2,37916.2
tsu_l4p_lp_hs,excepted_endpoints,5242
tsu_l4p_lp_hs,exceptions,12
tsu_l4p_lp_hs,hold_slack_ns,0.000536
tsu_l4p_lp_hs,max_delays_ns,5.8076
tsu_l4p_lp_hs,period_ns,0.7692
tsu_l4p_lp_hs,power_mw,80.6398
tsu_l4p_lp_hs,setup_slack_ns,0.028136
tsu_l4p_lp_hs,synth_cells,63387
tsu_l4p_lp_hs,timed_endpoints,47998
tsu_l4p_lp_hs,wire_length_um,563033
tsu_l4p_lp_hs_ar,bench_hit_latency_cycles,18
tsu_l4p_lp_hs_ar,bench_layer_pct,107.25
tsu_l4p_lp_hs_ar,bench_throughput_pct,100
tsu_l4p_lp_hs_ar,cell_area_um2,10840.3
tsu_l4p_lp_hs_ar,core_area_um2,32097.5
tsu_l4p_lp_hs_ar,die_area_um2,34071.8
tsu_l4p_lp_hs_ar,excepted_endpoints,5242
tsu_l4p_lp_hs_ar,exceptions,12
tsu_l4p_lp_hs_ar,hold_slack_ns,0.003005
tsu_l4p_lp_hs_ar,max_delays_ns,5.8076
tsu_l4p_lp_hs_ar,period_ns,0.7692
tsu_l4p_lp_hs_ar,power_mw,80.5302
tsu_l4p_lp_hs_ar,setup_slack_ns,0.013953
tsu_l4p_lp_hs_ar,synth_cells,63387
tsu_l4p_lp_hs_ar,timed_endpoints,47998
tsu_l4p_lp_hs_ar,wire_length_um,564522
