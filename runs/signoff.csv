name,figure,value
rfc_top,bench_cycles,3901
rfc_top,bench_fill_bursts_per_kcycle,206
rfc_top,bench_fill_windows_per_kcycle,779
rfc_top,bench_hit_latency_cycles,7
rfc_top,bench_hit_windows_per_kcycle,1000
rfc_top,bench_mbist_cycles,2574
rfc_top,bench_power_window_end_ns,2912
rfc_top,bench_power_window_start_ns,1974
rfc_top,cell_area_um2,9207.82
rfc_top,core_area_um2,26260.1
rfc_top,die_area_um2,27743.6
rfc_top,excepted_endpoints,44
rfc_top,exceptions,18
rfc_top,hold_slack_ns,0.007588
rfc_top,max_delays_ns,2.814
rfc_top,period_ns,0.938
rfc_top,power_mw,62.6531
rfc_top,setup_slack_ns,0.018266
rfc_top,synth_cells,60804
rfc_top,timed_endpoints,83022
rfc_top,wire_length_um,450373
rfc_top_framing,bench_cycles,3901
rfc_top_framing,bench_fill_bursts_per_kcycle,206
rfc_top_framing,bench_fill_windows_per_kcycle,779
rfc_top_framing,bench_hit_latency_cycles,7
rfc_top_framing,bench_hit_windows_per_kcycle,1000
rfc_top_framing,bench_mbist_cycles,2574
rfc_top_framing,bench_power_window_end_ns,2912
rfc_top_framing,bench_power_window_start_ns,1974
rfc_top_framing,cell_area_um2,9213.06
rfc_top_framing,core_area_um2,26260.1
rfc_top_framing,die_area_um2,27743.6
rfc_top_framing,excepted_endpoints,44
rfc_top_framing,exceptions,18
rfc_top_framing,hold_slack_ns,0.009166
rfc_top_framing,max_delays_ns,2.814
rfc_top_framing,period_ns,0.938
rfc_top_framing,power_mw,62.6688
rfc_top_framing,setup_slack_ns,0.014458
rfc_top_framing,synth_cells,59011
rfc_top_framing,timed_endpoints,83050
rfc_top_framing,wire_length_um,451777
rfc_top_shiftgate,bench_cycles,3901
rfc_top_shiftgate,bench_fill_bursts_per_kcycle,206
rfc_top_shiftgate,bench_fill_windows_per_kcycle,779
rfc_top_shiftgate,bench_hit_latency_cycles,7
rfc_top_shiftgate,bench_hit_windows_per_kcycle,1000
rfc_top_shiftgate,bench_mbist_cycles,2574
rfc_top_shiftgate,bench_power_window_end_ns,2912
rfc_top_shiftgate,bench_power_window_start_ns,1974
rfc_top_shiftgate,cell_area_um2,9216.51
rfc_top_shiftgate,core_area_um2,26260.1
rfc_top_shiftgate,die_area_um2,27743.6
rfc_top_shiftgate,excepted_endpoints,44
rfc_top_shiftgate,exceptions,18
rfc_top_shiftgate,hold_slack_ns,0.008664
rfc_top_shiftgate,max_delays_ns,2.814
rfc_top_shiftgate,period_ns,0.938
rfc_top_shiftgate,power_mw,62.675
rfc_top_shiftgate,setup_slack_ns,0.015339
rfc_top_shiftgate,synth_cells,60377
rfc_top_shiftgate,timed_endpoints,83050
rfc_top_shiftgate,wire_length_um,452300
