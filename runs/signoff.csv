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
newent_flc,cell_area_um2,1.0133e+06
newent_flc,core_area_um2,3.29743e+06
newent_flc,die_area_um2,3.37829e+06
newent_flc,excepted_endpoints,6420
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.098518
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,76.7558
newent_flc,setup_slack_ns,0.449509
newent_flc,synth_cells,37547
newent_flc,timed_endpoints,99612
newent_flc,wire_length_um,4.68531e+06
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
newent_flc8,cell_area_um2,1.18017e+06
newent_flc8,core_area_um2,3.71292e+06
newent_flc8,die_area_um2,3.79869e+06
newent_flc8,excepted_endpoints,7252
newent_flc8,exceptions,13
newent_flc8,hold_slack_ns,0.101392
newent_flc8,max_delays_ns,48.333
newent_flc8,period_ns,8.333
newent_flc8,power_mw,86.9198
newent_flc8,setup_slack_ns,0.398723
newent_flc8,synth_cells,43206
newent_flc8,timed_endpoints,114147
newent_flc8,wire_length_um,5.7341e+06
newent_flc8_135,bench_bist_end_ns,77498.8
newent_flc8_135,bench_bist_start_ns,1003.78
newent_flc8_135,bench_cycles_per_event,1.018
newent_flc8_135,bench_cycles_per_group,70
newent_flc8_135,bench_groups_end_ns,184196
newent_flc8_135,bench_groups_start_ns,38999.4
newent_flc8_135,bench_storm_cycles_per_group,70
newent_flc8_135,bench_stress_cycles_per_event,1.392
newent_flc8_135,bench_workload_end_ns,20212.7
newent_flc8_135,bench_workload_start_ns,137.048
newent_flc8_135,cell_area_um2,1.1805e+06
newent_flc8_135,core_area_um2,3.76707e+06
newent_flc8_135,die_area_um2,3.85345e+06
newent_flc8_135,excepted_endpoints,7236
newent_flc8_135,exceptions,13
newent_flc8_135,hold_slack_ns,0.098547
newent_flc8_135,max_delays_ns,47.407
newent_flc8_135,period_ns,7.407
newent_flc8_135,power_mw,98.1454
newent_flc8_135,setup_slack_ns,0.109385
newent_flc8_135,synth_cells,43518
newent_flc8_135,timed_endpoints,114200
newent_flc8_135,wire_length_um,5.51828e+06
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
