name,figure,value
sneffels_odp,bench_hit_latency_cycles,5
sneffels_odp,bench_lookups_per_ns,1
sneffels_odp,bench_window_end_ns,36055
sneffels_odp,bench_window_start_ns,5976
sneffels_odp,cell_area_um2,13670.6
sneffels_odp,core_area_um2,56771
sneffels_odp,die_area_um2,61212.7
sneffels_odp,excepted_endpoints,330
sneffels_odp,exceptions,16
sneffels_odp,hold_slack_ns,0.009633
sneffels_odp,max_delays_ns,6
sneffels_odp,period_ns,1
sneffels_odp,power_mw,174.382
sneffels_odp,setup_slack_ns,0.087805
sneffels_odp,synth_cells,76089
sneffels_odp,timed_endpoints,73220
sneffels_odp,wire_length_um,726957
sneffels_odp_b0,bench_hit_latency_cycles,5
sneffels_odp_b0,bench_lookups_per_ns,1
sneffels_odp_b0,bench_window_end_ns,36055
sneffels_odp_b0,bench_window_start_ns,5976
sneffels_odp_b0,cell_area_um2,13670.9
sneffels_odp_b0,core_area_um2,56771
sneffels_odp_b0,die_area_um2,61212.7
sneffels_odp_b0,eco_budget_left,2689.44
sneffels_odp_b0,excepted_endpoints,330
sneffels_odp_b0,exceptions,16
sneffels_odp_b0,hold_slack_ns,0.004633
sneffels_odp_b0,max_delays_ns,6
sneffels_odp_b0,period_ns,1
sneffels_odp_b0,power_mw,174.382
sneffels_odp_b0,setup_slack_ns,0.087802
sneffels_odp_b0,synth_cells,76089
sneffels_odp_b0,timed_endpoints,73220
sneffels_odp_b0,wire_length_um,726953
sneffels_odp_c0,bench_hit_latency_cycles,5
sneffels_odp_c0,bench_lookups_per_ns,1
sneffels_odp_c0,bench_window_end_ns,36055
sneffels_odp_c0,bench_window_start_ns,5976
sneffels_odp_c0,cell_area_um2,13673.3
sneffels_odp_c0,core_area_um2,56771
sneffels_odp_c0,die_area_um2,61212.7
sneffels_odp_c0,eco_budget_left,2671.44
sneffels_odp_c0,excepted_endpoints,330
sneffels_odp_c0,exceptions,16
sneffels_odp_c0,hold_slack_ns,0.004633
sneffels_odp_c0,max_delays_ns,6
sneffels_odp_c0,period_ns,1
sneffels_odp_c0,power_mw,174.384
sneffels_odp_c0,setup_slack_ns,0.082347
sneffels_odp_c0,synth_cells,76147
sneffels_odp_c0,timed_endpoints,73220
sneffels_odp_c0,wire_length_um,727902
sneffels_odp_d0,bench_hit_latency_cycles,5
sneffels_odp_d0,bench_lookups_per_ns,1.2019
sneffels_odp_d0,bench_window_end_ns,30039
sneffels_odp_d0,bench_window_start_ns,5019
sneffels_odp_d0,cell_area_um2,14402.8
sneffels_odp_d0,core_area_um2,56771
sneffels_odp_d0,die_area_um2,61212.7
sneffels_odp_d0,excepted_endpoints,330
sneffels_odp_d0,exceptions,16
sneffels_odp_d0,hold_slack_ns,0.007939
sneffels_odp_d0,max_delays_ns,5.664
sneffels_odp_d0,period_ns,0.832
sneffels_odp_d0,power_mw,209.778
sneffels_odp_d0,setup_slack_ns,0.01815
sneffels_odp_d0,synth_cells,77089
sneffels_odp_d0,timed_endpoints,73220
sneffels_odp_d0,wire_length_um,723160
sneffels_odp_e0,bench_hit_latency_cycles,5
sneffels_odp_e0,bench_lookups_per_ns,1.2019
sneffels_odp_e0,bench_window_end_ns,30039
sneffels_odp_e0,bench_window_start_ns,5019
sneffels_odp_e0,cell_area_um2,14637.5
sneffels_odp_e0,core_area_um2,56771
sneffels_odp_e0,die_area_um2,61212.7
sneffels_odp_e0,excepted_endpoints,330
sneffels_odp_e0,exceptions,16
sneffels_odp_e0,hold_slack_ns,0.007685
sneffels_odp_e0,max_delays_ns,5.664
sneffels_odp_e0,period_ns,0.832
sneffels_odp_e0,power_mw,212.18
sneffels_odp_e0,setup_slack_ns,0.012965
sneffels_odp_e0,synth_cells,77089
sneffels_odp_e0,timed_endpoints,73220
sneffels_odp_e0,wire_length_um,720632
sneffels_odp_e1,bench_hit_latency_cycles,5
sneffels_odp_e1,bench_lookups_per_ns,1.2019
sneffels_odp_e1,bench_window_end_ns,30039
sneffels_odp_e1,bench_window_start_ns,5019
sneffels_odp_e1,cell_area_um2,14637.5
sneffels_odp_e1,core_area_um2,56771
sneffels_odp_e1,die_area_um2,61212.7
sneffels_odp_e1,excepted_endpoints,330
sneffels_odp_e1,exceptions,16
sneffels_odp_e1,hold_slack_ns,0.007685
sneffels_odp_e1,max_delays_ns,5.664
sneffels_odp_e1,period_ns,0.832
sneffels_odp_e1,power_mw,212.186
sneffels_odp_e1,setup_slack_ns,0.012965
sneffels_odp_e1,synth_cells,77526
sneffels_odp_e1,timed_endpoints,73228
sneffels_odp_e1,wire_length_um,720876
sneffels_odp_f0,bench_hit_latency_cycles,5
sneffels_odp_f0,bench_lookups_per_ns,1.2019
sneffels_odp_f0,bench_window_end_ns,30076
sneffels_odp_f0,bench_window_start_ns,5049
sneffels_odp_f0,cell_area_um2,14762.8
sneffels_odp_f0,core_area_um2,56771
sneffels_odp_f0,die_area_um2,61212.7
sneffels_odp_f0,excepted_endpoints,296
sneffels_odp_f0,exceptions,15
sneffels_odp_f0,hold_slack_ns,0.007525
sneffels_odp_f0,max_delays_ns,5.664
sneffels_odp_f0,period_ns,0.832
sneffels_odp_f0,power_mw,211.284
sneffels_odp_f0,setup_slack_ns,0.028772
sneffels_odp_f0,synth_cells,78172
sneffels_odp_f0,timed_endpoints,73588
sneffels_odp_f0,wire_length_um,743585
