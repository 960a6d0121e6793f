name,figure,value
launceston,bench_cycles,25860
launceston,bench_lanes,4
launceston,bench_latency_cycles,8668
launceston,bench_row_cycles,2160
launceston,cell_area_um2,9109.93
launceston,core_area_um2,59161.1
launceston,die_area_um2,59533.2
launceston,die_aspect_ratio,2
launceston,excepted_endpoints,0
launceston,exceptions,2
launceston,hold_slack_ns,0.006977
launceston,latency_beyond_four_rows,28
launceston,period_ns,0.6666
launceston,power_mw,111.818
launceston,row_cycles_times_lanes,8640
launceston,setup_slack_ns,0.010656
launceston,synth_cells,43231
launceston,timed_endpoints,58772
launceston,wire_length_um,1.15846e+06
