name,figure,value
vrd,bench_busy_from_ns,37243
vrd,bench_busy_to_ns,40353
vrd,bench_frame_latency_cycles,24013
vrd,bench_pass_cycles,6138
vrd,cell_area_um2,11661.6
vrd,core_area_um2,39403.6
vrd,die_area_um2,41184.9
vrd,excepted_endpoints,284
vrd,exceptions,19
vrd,hold_slack_ns,0.011928
vrd,max_delays_ns,33.333
vrd,period_ns,1.111
vrd,power_mw,49.0281
vrd,setup_slack_ns,0.152794
vrd,standard_cell_power_mw,12.9705
vrd,synth_cells,68431
vrd,timed_endpoints,128085
vrd,wire_length_um,587063
vrd_1ghz,bench_busy_from_ns,33602
vrd_1ghz,bench_busy_to_ns,36401
vrd_1ghz,bench_frame_latency_cycles,24013
vrd_1ghz,bench_pass_cycles,6138
vrd_1ghz,cell_area_um2,11661.6
vrd_1ghz,core_area_um2,39403.6
vrd_1ghz,die_area_um2,41184.9
vrd_1ghz,excepted_endpoints,284
vrd_1ghz,exceptions,19
vrd_1ghz,hold_slack_ns,0.011928
vrd_1ghz,max_delays_ns,33
vrd_1ghz,period_ns,1
vrd_1ghz,power_mw,54.4844
vrd_1ghz,setup_slack_ns,0.041794
vrd_1ghz,standard_cell_power_mw,14.3804
vrd_1ghz,synth_cells,68431
vrd_1ghz,timed_endpoints,128085
vrd_1ghz,wire_length_um,587063
vrd_compact,bench_busy_from_ns,37243
vrd_compact,bench_busy_to_ns,40353
vrd_compact,bench_frame_latency_cycles,24013
vrd_compact,bench_pass_cycles,6138
vrd_compact,cell_area_um2,11686.6
vrd_compact,core_area_um2,33092.6
vrd_compact,die_area_um2,34726.5
vrd_compact,excepted_endpoints,284
vrd_compact,exceptions,19
vrd_compact,hold_slack_ns,0.012886
vrd_compact,max_delays_ns,33.333
vrd_compact,period_ns,1.111
vrd_compact,power_mw,49.4721
vrd_compact,setup_slack_ns,0.12137
vrd_compact,standard_cell_power_mw,13.3978
vrd_compact,synth_cells,68431
vrd_compact,timed_endpoints,128085
vrd_compact,wire_length_um,551568
