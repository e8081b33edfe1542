name,figure,value
ifma,bench_cycles,2247
ifma,bench_ops_per_cycle,1
ifma,bench_power_window_cycles,2000
ifma,bench_power_window_end_ns,1724.73
ifma,bench_power_window_start_ns,58.727
ifma,cell_area_um2,3137.97
ifma,core_area_um2,67026.5
ifma,die_area_um2,67319.3
ifma,excepted_endpoints,0
ifma,exceptions,1
ifma,hold_slack_ns,0.00976
ifma,period_ns,0.833
ifma,power_mw,173.325
ifma,setup_slack_ns,0.005794
ifma,synth_cells,12076
ifma,timed_endpoints,26957
ifma,wire_length_um,370728
ifma_lane,bench_cycles,2247
ifma_lane,bench_ops_per_cycle,1
ifma_lane,bench_power_window_cycles,2000
ifma_lane,bench_power_window_end_ns,1724.73
ifma_lane,bench_power_window_start_ns,58.727
ifma_lane,cell_area_um2,3160.58
ifma_lane,core_area_um2,5658.32
ifma_lane,die_area_um2,5987.95
ifma_lane,excepted_endpoints,0
ifma_lane,exceptions,1
ifma_lane,hold_slack_ns,0.004616
ifma_lane,period_ns,0.833
ifma_lane,power_mw,18.327
ifma_lane,setup_slack_ns,0.016505
ifma_lane,synth_cells,17275
ifma_lane,timed_endpoints,15120
ifma_lane,wire_length_um,163692
