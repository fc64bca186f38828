name,figure,value
uoc,bench_lookup_latency_cycles,5
uoc,bench_ops_per_cycle,8
uoc,bench_stream_end_ns,3361.9
uoc,bench_stream_start_ns,524.2
uoc,cell_area_um2,5247.95
uoc,core_area_um2,38842.9
uoc,die_area_um2,40956.4
uoc,excepted_endpoints,1176
uoc,exceptions,18
uoc,hold_slack_ns,0.004028
uoc,max_delays_ns,1.176
uoc,period_ns,1.176
uoc,power_mw,100.98
uoc,setup_slack_ns,0.065321
uoc,synth_cells,23302
uoc,timed_endpoints,36524
uoc,wire_length_um,431155
uoc_1ghz,bench_lookup_latency_cycles,5
uoc_1ghz,bench_ops_per_cycle,8
uoc_1ghz,bench_stream_end_ns,2863.8
uoc_1ghz,bench_stream_start_ns,450.8
uoc_1ghz,cell_area_um2,5329.54
uoc_1ghz,core_area_um2,38842.9
uoc_1ghz,die_area_um2,40956.4
uoc_1ghz,excepted_endpoints,1192
uoc_1ghz,exceptions,22
uoc_1ghz,hold_slack_ns,0.010118
uoc_1ghz,max_delays_ns,1
uoc_1ghz,period_ns,1
uoc_1ghz,power_mw,118.074
uoc_1ghz,setup_slack_ns,0.014314
uoc_1ghz,synth_cells,23177
uoc_1ghz,timed_endpoints,35862
uoc_1ghz,wire_length_um,433294
uoc_clock_power,bench_lookup_latency_cycles,5
uoc_clock_power,bench_ops_per_cycle,8
uoc_clock_power,bench_stream_end_ns,3361.9
uoc_clock_power,bench_stream_start_ns,524.2
uoc_clock_power,cell_area_um2,5345.2
uoc_clock_power,cell_power_mw,9.86617
uoc_clock_power,core_area_um2,38842.9
uoc_clock_power,die_area_um2,40956.4
uoc_clock_power,excepted_endpoints,1184
uoc_clock_power,exceptions,18
uoc_clock_power,hold_slack_ns,0.014964
uoc_clock_power,max_delays_ns,1.176
uoc_clock_power,period_ns,1.176
uoc_clock_power,power_mw,100.454
uoc_clock_power,setup_slack_ns,0.087188
uoc_clock_power,synth_cells,23213
uoc_clock_power,timed_endpoints,35846
uoc_clock_power,wire_length_um,438420
uoc_compact,bench_lookup_latency_cycles,5
uoc_compact,bench_ops_per_cycle,8
uoc_compact,bench_stream_end_ns,3361.9
uoc_compact,bench_stream_start_ns,524.2
uoc_compact,cell_area_um2,5383.55
uoc_compact,core_area_um2,32606.9
uoc_compact,die_area_um2,34545.7
uoc_compact,excepted_endpoints,1192
uoc_compact,exceptions,22
uoc_compact,hold_slack_ns,0.015136
uoc_compact,max_delays_ns,1.176
uoc_compact,period_ns,1.176
uoc_compact,power_mw,100.423
uoc_compact,setup_slack_ns,0.05507
uoc_compact,synth_cells,23404
uoc_compact,timed_endpoints,35862
uoc_compact,wire_length_um,424071
uoc_counter_freeze,bench_lookup_latency_cycles,5
uoc_counter_freeze,bench_ops_per_cycle,8
uoc_counter_freeze,bench_stream_end_ns,3361.9
uoc_counter_freeze,bench_stream_start_ns,524.2
uoc_counter_freeze,cell_area_um2,5345.2
uoc_counter_freeze,cell_power_mw,9.86843
uoc_counter_freeze,core_area_um2,38842.9
uoc_counter_freeze,die_area_um2,40956.4
uoc_counter_freeze,excepted_endpoints,1188
uoc_counter_freeze,exceptions,18
uoc_counter_freeze,hold_slack_ns,0.014964
uoc_counter_freeze,max_delays_ns,1.176
uoc_counter_freeze,period_ns,1.176
uoc_counter_freeze,power_mw,100.457
uoc_counter_freeze,setup_slack_ns,0.086664
uoc_counter_freeze,synth_cells,23404
uoc_counter_freeze,timed_endpoints,35850
uoc_counter_freeze,wire_length_um,438716
uoc_crossing_reset,bench_lookup_latency_cycles,5
uoc_crossing_reset,bench_ops_per_cycle,8
uoc_crossing_reset,bench_stream_end_ns,3361.9
uoc_crossing_reset,bench_stream_start_ns,524.2
uoc_crossing_reset,cell_area_um2,5358.47
uoc_crossing_reset,cell_power_mw,9.95706
uoc_crossing_reset,core_area_um2,38842.9
uoc_crossing_reset,die_area_um2,40956.4
uoc_crossing_reset,excepted_endpoints,1192
uoc_crossing_reset,exceptions,22
uoc_crossing_reset,hold_slack_ns,0.011389
uoc_crossing_reset,max_delays_ns,1.176
uoc_crossing_reset,period_ns,1.176
uoc_crossing_reset,power_mw,100.537
uoc_crossing_reset,setup_slack_ns,0.094699
uoc_crossing_reset,synth_cells,23404
uoc_crossing_reset,timed_endpoints,35862
uoc_crossing_reset,wire_length_um,435341
uoc_defeature,bench_lookup_latency_cycles,5
uoc_defeature,bench_ops_per_cycle,8
uoc_defeature,bench_stream_end_ns,3361.9
uoc_defeature,bench_stream_start_ns,524.2
uoc_defeature,cell_area_um2,5251.85
uoc_defeature,core_area_um2,38842.9
uoc_defeature,die_area_um2,40956.4
uoc_defeature,excepted_endpoints,1184
uoc_defeature,exceptions,18
uoc_defeature,hold_slack_ns,0.004118
uoc_defeature,max_delays_ns,1.176
uoc_defeature,period_ns,1.176
uoc_defeature,power_mw,100.984
uoc_defeature,setup_slack_ns,0.065192
uoc_defeature,synth_cells,23213
uoc_defeature,timed_endpoints,36532
uoc_defeature,wire_length_um,431819
