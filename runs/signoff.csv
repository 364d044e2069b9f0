name,figure,value
tsu,bench_hit_latency_cycles,17
tsu,bench_throughput_pct,100
tsu,cell_area_um2,6731.32
tsu,core_area_um2,27707.2
tsu,die_area_um2,29524.5
tsu,excepted_endpoints,3446
tsu,exceptions,12
tsu,hold_slack_ns,0.001942
tsu,max_delays_ns,6.0251
tsu,period_ns,0.8417
tsu,power_mw,88.6749
tsu,setup_slack_ns,0.023393
tsu,synth_cells,37984
tsu,timed_endpoints,35370
tsu,wire_length_um,333803
