name,figure,value
sneffels_odp,bench_hit_latency_cycles,5
sneffels_odp,bench_lookups_per_ns,1
sneffels_odp,bench_window_end_ns,36160
sneffels_odp,bench_window_start_ns,6021
sneffels_odp,cell_area_um2,13842.3
sneffels_odp,core_area_um2,56771
sneffels_odp,die_area_um2,61212.7
sneffels_odp,excepted_endpoints,330
sneffels_odp,exceptions,16
sneffels_odp,hold_slack_ns,0.012879
sneffels_odp,max_delays_ns,6
sneffels_odp,period_ns,1
sneffels_odp,power_mw,176.57
sneffels_odp,setup_slack_ns,0.116189
sneffels_odp,synth_cells,76500
sneffels_odp,timed_endpoints,73216
