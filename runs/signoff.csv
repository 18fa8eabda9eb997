name,figure,value
tlc_chan,bench_channel_read_latency_cycles,5
tlc_chan,bench_cycles,1683
tlc_chan,bench_read_beats_per_cycle,1
tlc_chan,bench_read_hit_latency_cycles,5
tlc_chan,bench_refill_wait_max,0
tlc_chan,bench_rmw_stall_cycles,111
tlc_chan,bench_steady_end_ns,1234.6
tlc_chan,bench_steady_start_ns,293.6
tlc_chan,bench_write_beats_per_cycle,1
tlc_chan,bench_write_beats_per_cycle_after_rmw,1
tlc_chan,cell_area_um2,6306.78
tlc_chan,core_area_um2,17113.2
tlc_chan,die_area_um2,17717.6
tlc_chan,excepted_endpoints,0
tlc_chan,exceptions,9
tlc_chan,hold_slack_ns,0.004943
tlc_chan,period_ns,0.941
tlc_chan,power_mw,56.1837
tlc_chan,setup_slack_ns,0.040055
tlc_chan,synth_cells,34120
tlc_chan,timed_endpoints,55941
tlc_chan,wire_length_um,358393
tlc_cluster,bench_bist_cycles,2635
tlc_cluster,bench_cycles,1564
tlc_cluster,bench_read_beats_per_cycle,1
tlc_cluster,bench_window_end_ns,1450.1
tlc_cluster,bench_window_start_ns,509.1
tlc_cluster,bench_write_beats_per_cycle,1
tlc_cluster,cell_area_um2,2586.4
tlc_cluster,core_area_um2,301187
tlc_cluster,die_area_um2,302417
tlc_cluster,excepted_endpoints,6014
tlc_cluster,exceptions,21
tlc_cluster,hold_slack_ns,0.015124
tlc_cluster,max_delays_ns,10.941
tlc_cluster,period_ns,0.941
tlc_cluster,power_mw,460.173
tlc_cluster,setup_slack_ns,0.026241
tlc_cluster,synth_cells,6328
tlc_cluster,timed_endpoints,44828
tlc_cluster,wire_length_um,837042
