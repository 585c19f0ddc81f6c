name,figure,value
rfdac_channel,bench_code_pairs_per_cycle,1
rfdac_channel,bench_cycles,4470
rfdac_channel,bench_latency_cycles,16
rfdac_channel,bench_workload_end_ns,3994.8
rfdac_channel,bench_workload_start_ns,1282.8
rfdac_channel,cell_area_um2,4996.06
rfdac_channel,core_area_um2,12516.8
rfdac_channel,die_area_um2,13034.1
rfdac_channel,excepted_endpoints,16
rfdac_channel,exceptions,14
rfdac_channel,hold_slack_ns,0.025348
rfdac_channel,max_delays_ns,0.9042
rfdac_channel,period_ns,0.9042
rfdac_channel,power_mw,21.8765
rfdac_channel,setup_slack_ns,0.038594
rfdac_channel,synth_cells,33230
rfdac_channel,timed_endpoints,41127
rfdac_channel,wire_length_um,146689
rfdac_channel_eco,bench_code_pairs_per_cycle,1
rfdac_channel_eco,bench_cycles,4470
rfdac_channel_eco,bench_latency_cycles,16
rfdac_channel_eco,bench_workload_end_ns,3994.8
rfdac_channel_eco,bench_workload_start_ns,1282.8
rfdac_channel_eco,cell_area_um2,4997.81
rfdac_channel_eco,core_area_um2,12516.8
rfdac_channel_eco,die_area_um2,13034.1
rfdac_channel_eco,excepted_endpoints,16
rfdac_channel_eco,exceptions,14
rfdac_channel_eco,hold_slack_ns,0.025067
rfdac_channel_eco,max_delays_ns,0.9042
rfdac_channel_eco,period_ns,0.9042
rfdac_channel_eco,power_mw,21.8783
rfdac_channel_eco,setup_slack_ns,0.038532
rfdac_channel_eco,synth_cells,33247
rfdac_channel_eco,timed_endpoints,41136
rfdac_channel_eco,wire_length_um,147302
rfdac_top,bench_code_pairs_per_cycle,1
rfdac_top,bench_cycles,2000
rfdac_top,bench_latency_cycles,19
rfdac_top,bench_latency_spread_cycles,0
rfdac_top,bench_window_end_ns,38289.8
rfdac_top,bench_window_start_ns,36482.7
rfdac_top,cell_area_um2,3166.72
rfdac_top,core_area_um2,158966
rfdac_top,die_area_um2,160164
rfdac_top,excepted_endpoints,1996
rfdac_top,exceptions,38
rfdac_top,hold_slack_ns,0.00622
rfdac_top,max_delays_ns,0.9042
rfdac_top,period_ns,0.9042
rfdac_top,power_mw,184.717
rfdac_top,setup_slack_ns,0
rfdac_top,synth_cells,13144
rfdac_top,timed_endpoints,39458
rfdac_top,wire_length_um,310502
rfdac_top_eco,bench_code_pairs_per_cycle,1
rfdac_top_eco,bench_cycles,2000
rfdac_top_eco,bench_latency_cycles,19
rfdac_top_eco,bench_latency_spread_cycles,0
rfdac_top_eco,bench_window_end_ns,38289.8
rfdac_top_eco,bench_window_start_ns,36482.7
rfdac_top_eco,cell_area_um2,3166.72
rfdac_top_eco,core_area_um2,158966
rfdac_top_eco,die_area_um2,160164
rfdac_top_eco,excepted_endpoints,1996
rfdac_top_eco,exceptions,38
rfdac_top_eco,hold_slack_ns,0.00622
rfdac_top_eco,max_delays_ns,0.9042
rfdac_top_eco,period_ns,0.9042
rfdac_top_eco,power_mw,184.732
rfdac_top_eco,setup_slack_ns,0
rfdac_top_eco,synth_cells,13144
rfdac_top_eco,timed_endpoints,39458
rfdac_top_eco,wire_length_um,310502
