name,figure,value
newent_flc,bench_bist_end_ns,87061.1
newent_flc,bench_bist_start_ns,1004.25
newent_flc,bench_cycles_per_event,1.018
newent_flc,bench_cycles_per_group,70
newent_flc,bench_groups_end_ns,207212
newent_flc,bench_groups_start_ns,43866
newent_flc,bench_storm_cycles_per_group,70
newent_flc,bench_stress_cycles_per_event,1.392
newent_flc,bench_workload_end_ns,22731
newent_flc,bench_workload_start_ns,145.845
newent_flc,cell_area_um2,982846
newent_flc,core_area_um2,3.29743e+06
newent_flc,die_area_um2,3.37829e+06
newent_flc,excepted_endpoints,6416
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.096927
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,76.9259
newent_flc,setup_slack_ns,0.156172
newent_flc,synth_cells,38254
newent_flc,timed_endpoints,95485
newent_flc,wire_length_um,4.60557e+06
newent_flc8,bench_bist_end_ns,87061.1
newent_flc8,bench_bist_start_ns,1004.25
newent_flc8,bench_cycles_per_event,1.018
newent_flc8,bench_cycles_per_group,70
newent_flc8,bench_groups_end_ns,207212
newent_flc8,bench_groups_start_ns,43866
newent_flc8,bench_storm_cycles_per_group,70
newent_flc8,bench_stress_cycles_per_event,1.392
newent_flc8,bench_workload_end_ns,22731
newent_flc8,bench_workload_start_ns,145.845
newent_flc8,cell_area_um2,1.13465e+06
newent_flc8,core_area_um2,3.71292e+06
newent_flc8,die_area_um2,3.79869e+06
newent_flc8,excepted_endpoints,7264
newent_flc8,exceptions,13
newent_flc8,hold_slack_ns,0.102826
newent_flc8,max_delays_ns,48.333
newent_flc8,period_ns,8.333
newent_flc8,power_mw,87.7237
newent_flc8,setup_slack_ns,0.289671
newent_flc8,synth_cells,44121
newent_flc8,timed_endpoints,109106
newent_flc8,wire_length_um,5.66091e+06
newent_flc8_eco1,bench_bist_end_ns,87061.1
newent_flc8_eco1,bench_bist_start_ns,1004.25
newent_flc8_eco1,bench_cycles_per_event,1.018
newent_flc8_eco1,bench_cycles_per_group,70
newent_flc8_eco1,bench_groups_end_ns,207212
newent_flc8_eco1,bench_groups_start_ns,43866
newent_flc8_eco1,bench_storm_cycles_per_group,70
newent_flc8_eco1,bench_stress_cycles_per_event,1.392
newent_flc8_eco1,bench_workload_end_ns,22731
newent_flc8_eco1,bench_workload_start_ns,145.845
newent_flc8_eco1,cell_area_um2,1.12125e+06
newent_flc8_eco1,core_area_um2,3.71292e+06
newent_flc8_eco1,die_area_um2,3.79869e+06
newent_flc8_eco1,excepted_endpoints,7272
newent_flc8_eco1,exceptions,13
newent_flc8_eco1,hold_slack_ns,0.112885
newent_flc8_eco1,max_delays_ns,48.333
newent_flc8_eco1,period_ns,8.333
newent_flc8_eco1,power_mw,85.4849
newent_flc8_eco1,setup_slack_ns,0.236493
newent_flc8_eco1,synth_cells,44121
newent_flc8_eco1,timed_endpoints,108935
newent_flc8_eco1,wire_length_um,5.45558e+06
newent_flc_eco1,bench_bist_end_ns,87061.1
newent_flc_eco1,bench_bist_start_ns,1004.25
newent_flc_eco1,bench_cycles_per_event,1.018
newent_flc_eco1,bench_cycles_per_group,70
newent_flc_eco1,bench_groups_end_ns,207212
newent_flc_eco1,bench_groups_start_ns,43866
newent_flc_eco1,bench_storm_cycles_per_group,70
newent_flc_eco1,bench_stress_cycles_per_event,1.392
newent_flc_eco1,bench_workload_end_ns,22731
newent_flc_eco1,bench_workload_start_ns,145.845
newent_flc_eco1,cell_area_um2,978551
newent_flc_eco1,core_area_um2,3.29743e+06
newent_flc_eco1,die_area_um2,3.37829e+06
newent_flc_eco1,excepted_endpoints,6404
newent_flc_eco1,exceptions,13
newent_flc_eco1,hold_slack_ns,0.113641
newent_flc_eco1,max_delays_ns,48.333
newent_flc_eco1,period_ns,8.333
newent_flc_eco1,power_mw,77.6277
newent_flc_eco1,setup_slack_ns,0.253578
newent_flc_eco1,synth_cells,38254
newent_flc_eco1,timed_endpoints,95449
newent_flc_eco1,wire_length_um,4.50017e+06
