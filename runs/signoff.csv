name,figure,value
seq_slice,bench_cycles,7543
seq_slice,bench_host_rx_beats_per_cycle,1
seq_slice,bench_host_tx_beats_per_cycle,1
seq_slice,bench_live_latency_cycles,10
seq_slice,cell_area_um2,20200.6
seq_slice,core_area_um2,58720.3
seq_slice,die_area_um2,60875.1
seq_slice,excepted_endpoints,912
seq_slice,exceptions,10
seq_slice,hold_slack_ns,0.009099
seq_slice,max_delays_ns,10.7407
seq_slice,period_ns,0.7407
seq_slice,power_mw,168.147
seq_slice,setup_slack_ns,0.003127
seq_slice,synth_cells,78088
seq_slice,timed_endpoints,117272
seq_slice,wire_length_um,1.5083e+06
seq_top,bench_cycles,7543
seq_top,bench_host_rx_beats_per_cycle,1
seq_top,bench_host_tx_beats_per_cycle,1
seq_top,bench_live_latency_cycles,10
seq_top,cell_area_um2,11113.8
seq_top,core_area_um2,543467
seq_top,die_area_um2,549879
seq_top,excepted_endpoints,42
seq_top,exceptions,16
seq_top,hold_slack_ns,0.008451
seq_top,max_delays_ns,18.7407
seq_top,period_ns,0.7407
seq_top,power_mw,718.027
seq_top,setup_slack_ns,-0.082259
seq_top,synth_cells,36239
seq_top,timed_endpoints,71372
seq_top,wire_length_um,2.14473e+06
