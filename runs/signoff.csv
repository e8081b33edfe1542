name,figure,value
ifma_lane,bench_cycles,2247
ifma_lane,bench_ops_per_cycle,1
ifma_lane,bench_power_window_cycles,2000
ifma_lane,bench_power_window_end_ns,1724.73
ifma_lane,bench_power_window_start_ns,58.727
ifma_lane,cell_area_um2,3278.62
ifma_lane,core_area_um2,5658.32
ifma_lane,die_area_um2,5987.95
ifma_lane,excepted_endpoints,0
ifma_lane,exceptions,2
ifma_lane,hold_slack_ns,0.007261
ifma_lane,period_ns,0.833
ifma_lane,power_mw,18.2027
ifma_lane,setup_slack_ns,0.005644
ifma_lane,synth_cells,17275
ifma_lane,timed_endpoints,12076
ifma_lane,wire_length_um,153132
