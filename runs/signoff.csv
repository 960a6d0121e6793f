name,figure,value
launceston,bench_cycles,25860
launceston,bench_lanes,4
launceston,bench_latency_cycles,8668
launceston,bench_row_cycles,2160
launceston,cell_area_um2,9309.9
launceston,core_area_um2,59161.1
launceston,die_area_um2,59533.2
launceston,die_aspect_ratio,2
launceston,excepted_endpoints,0
launceston,exceptions,2
launceston,hold_slack_ns,0.006818
launceston,latency_beyond_four_rows,28
launceston,period_ns,0.6666
launceston,power_mw,109.651
launceston,row_cycles_times_lanes,8640
launceston,setup_slack_ns,0.043116
launceston,synth_cells,45173
launceston,timed_endpoints,58852
launceston,wire_length_um,1.11512e+06
launceston_1600,bench_cycles,25860
launceston_1600,bench_lanes,4
launceston_1600,bench_latency_cycles,8668
launceston_1600,bench_row_cycles,2160
launceston_1600,cell_area_um2,9309.9
launceston_1600,core_area_um2,59161.1
launceston_1600,die_area_um2,59533.2
launceston_1600,die_aspect_ratio,2
launceston_1600,excepted_endpoints,0
launceston_1600,exceptions,2
launceston_1600,hold_slack_ns,0.006818
launceston_1600,latency_beyond_four_rows,28
launceston_1600,period_ns,0.625
launceston_1600,power_mw,114.715
launceston_1600,row_cycles_times_lanes,8640
launceston_1600,setup_slack_ns,0.001516
launceston_1600,synth_cells,45173
launceston_1600,timed_endpoints,58852
launceston_1600,wire_length_um,1.11512e+06
launceston_eco,bench_cycles,25860
launceston_eco,bench_lanes,4
launceston_eco,bench_latency_cycles,8668
launceston_eco,bench_row_cycles,2160
launceston_eco,cell_area_um2,9152.45
launceston_eco,core_area_um2,59161.1
launceston_eco,die_area_um2,59533.2
launceston_eco,die_aspect_ratio,2
launceston_eco,excepted_endpoints,0
launceston_eco,exceptions,2
launceston_eco,hold_slack_ns,0.006392
launceston_eco,latency_beyond_four_rows,28
launceston_eco,period_ns,0.6666
launceston_eco,power_mw,112.137
launceston_eco,row_cycles_times_lanes,8640
launceston_eco,setup_slack_ns,0.008253
launceston_eco,synth_cells,43343
launceston_eco,timed_endpoints,58852
launceston_eco,wire_length_um,1.16994e+06
