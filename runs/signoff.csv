name,figure,value
vrd,bench_busy_from_ns,37243
vrd,bench_busy_to_ns,40353
vrd,bench_frame_latency_cycles,24013
vrd,bench_pass_cycles,6138
vrd,cell_area_um2,11922.6
vrd,core_area_um2,39403.6
vrd,die_area_um2,41184.9
vrd,excepted_endpoints,284
vrd,exceptions,19
vrd,hold_slack_ns,0.011993
vrd,max_delays_ns,33.333
vrd,period_ns,1.111
vrd,power_mw,52.3321
vrd,setup_slack_ns,0.029304
vrd,synth_cells,71037
vrd,timed_endpoints,128112
vrd,wire_length_um,591577
