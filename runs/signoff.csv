name,figure,value
vrd,bench_busy_from_ns,28058
vrd,bench_busy_to_ns,31168
vrd,bench_frame_latency_cycles,17401
vrd,bench_pass_cycles,4483
vrd,cell_area_um2,15071.6
vrd,core_area_um2,45651.8
vrd,die_area_um2,47567.8
vrd,excepted_endpoints,284
vrd,exceptions,19
vrd,hold_slack_ns,0.012439
vrd,max_delays_ns,33.333
vrd,period_ns,1.111
vrd,power_mw,63.1415
vrd,setup_slack_ns,0.061842
vrd,synth_cells,90200
vrd,timed_endpoints,160064
vrd,wire_length_um,651391
