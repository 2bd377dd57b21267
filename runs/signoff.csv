name,figure,value
seq_slice,bench_cycles,7619
seq_slice,bench_host_rx_beats_per_cycle,1
seq_slice,bench_host_tx_beats_per_cycle,1
seq_slice,bench_live_latency_cycles,10
seq_slice,cell_area_um2,19792.6
seq_slice,core_area_um2,58720.3
seq_slice,die_area_um2,60875.1
seq_slice,excepted_endpoints,912
seq_slice,exceptions,10
seq_slice,hold_slack_ns,0.006936
seq_slice,max_delays_ns,10.7407
seq_slice,period_ns,0.7407
seq_slice,power_mw,168.338
seq_slice,setup_slack_ns,0.003173
seq_slice,synth_cells,77657
seq_slice,timed_endpoints,117076
seq_slice,wire_length_um,1.6074e+06
