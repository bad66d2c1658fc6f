name,figure,value
discovery_scl,bench_cycles,31858
discovery_scl,bench_input_pixels_per_cycle,1
discovery_scl,bench_latency_cycles,8019
discovery_scl,bench_video_end_ns,29547.4
discovery_scl,bench_video_start_ns,46.9
discovery_scl,cell_area_um2,6793.01
discovery_scl,core_area_um2,43188.3
discovery_scl,die_area_um2,44116.2
discovery_scl,excepted_endpoints,212
discovery_scl,exceptions,16
discovery_scl,hold_slack_ns,0.001715
discovery_scl,max_delays_ns,10.9259
discovery_scl,period_ns,0.9259
discovery_scl,power_mw,59.3492
discovery_scl,setup_slack_ns,0.015516
discovery_scl,synth_cells,32713
discovery_scl,timed_endpoints,37616
discovery_scl,wire_length_um,611438
