name,figure,value
newent_flc,bench_bist_end_ns,86677.8
newent_flc,bench_bist_start_ns,1070.92
newent_flc,bench_cycles_per_event,1.015
newent_flc,bench_cycles_per_group,26.25
newent_flc,bench_groups_end_ns,103029
newent_flc,bench_groups_start_ns,41774.2
newent_flc,bench_rate_after_groups_cycles_per_event,1.946
newent_flc,bench_rate_checkerboard_cycles_per_event,1.016
newent_flc,bench_rate_half_choice_cycles_per_event,1.851
newent_flc,bench_rate_lines_after_cycles_per_event,1.377
newent_flc,bench_rate_lines_cycles_per_event,1.202
newent_flc,bench_rate_merged_cycles_per_event,1.069
newent_flc,bench_rate_mix_cycles,41022
newent_flc,bench_rate_mix_cycles_allowed,65106
newent_flc,bench_rate_mix_cycles_per_event,1.365
newent_flc,bench_rate_vees_cycles_per_event,1.397
newent_flc,bench_storm_cycles_per_group,27.944
newent_flc,bench_stress_cycles_per_event,1.086
newent_flc,bench_sweep_cycles_per_group,34.54
newent_flc,bench_sweep_every_group_cycles_per_group,69.995
newent_flc,bench_sweep_every_group_cycles_per_group_window,69.759
newent_flc,bench_sweep_one_group_cycles_per_group,70
newent_flc,bench_sweep_one_group_cycles_per_group_window,70.01
newent_flc,bench_sweep_two_frames_cycles_per_group,69.989
newent_flc,bench_sweep_two_frames_cycles_per_group_window,69.228
newent_flc,bench_sweep_whole_table_cycles_per_group,70
newent_flc,bench_sweep_whole_table_cycles_per_group_window,69.213
newent_flc,bench_workload_end_ns,22697.6
newent_flc,bench_workload_start_ns,170.847
newent_flc,cell_area_um2,1.14774e+06
newent_flc,core_area_um2,3.45026e+06
newent_flc,die_area_um2,3.53296e+06
newent_flc,excepted_endpoints,7224
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.103346
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,80.3211
newent_flc,setup_slack_ns,0.352687
newent_flc,synth_cells,43017
newent_flc,timed_endpoints,109564
newent_flc,wire_length_um,5.41107e+06
newent_flc8,bench_bist_end_ns,86677.8
newent_flc8,bench_bist_start_ns,1070.92
newent_flc8,bench_cycles_per_event,1.015
newent_flc8,bench_cycles_per_group,21
newent_flc8,bench_groups_end_ns,90778.1
newent_flc8,bench_groups_start_ns,41774.2
newent_flc8,bench_rate_after_groups_cycles_per_event,1.946
newent_flc8,bench_rate_checkerboard_cycles_per_event,1.016
newent_flc8,bench_rate_half_choice_cycles_per_event,1.851
newent_flc8,bench_rate_lines_after_cycles_per_event,1.377
newent_flc8,bench_rate_lines_cycles_per_event,1.202
newent_flc8,bench_rate_merged_cycles_per_event,1.069
newent_flc8,bench_rate_mix_cycles,41022
newent_flc8,bench_rate_mix_cycles_allowed,65106
newent_flc8,bench_rate_mix_cycles_per_event,1.365
newent_flc8,bench_rate_vees_cycles_per_event,1.397
newent_flc8,bench_storm_cycles_per_group,27.944
newent_flc8,bench_stress_cycles_per_event,1.086
newent_flc8,bench_sweep_cycles_per_group,30.272
newent_flc8,bench_sweep_every_group_cycles_per_group,69.994
newent_flc8,bench_sweep_every_group_cycles_per_group_window,69.794
newent_flc8,bench_sweep_one_group_cycles_per_group,70
newent_flc8,bench_sweep_one_group_cycles_per_group_window,70.008
newent_flc8,bench_sweep_two_frames_cycles_per_group,69.898
newent_flc8,bench_sweep_two_frames_cycles_per_group_window,69.302
newent_flc8,bench_sweep_whole_table_cycles_per_group,70
newent_flc8,bench_sweep_whole_table_cycles_per_group_window,69.339
newent_flc8,bench_workload_end_ns,22697.6
newent_flc8,bench_workload_start_ns,170.847
newent_flc8,cell_area_um2,1.31672e+06
newent_flc8,core_area_um2,3.89338e+06
newent_flc8,die_area_um2,3.98119e+06
newent_flc8,excepted_endpoints,8196
newent_flc8,exceptions,13
newent_flc8,hold_slack_ns,0.102637
newent_flc8,max_delays_ns,48.333
newent_flc8,period_ns,8.333
newent_flc8,power_mw,90.2987
newent_flc8,setup_slack_ns,0.298871
newent_flc8,synth_cells,49554
newent_flc8,timed_endpoints,123371
newent_flc8,wire_length_um,6.22765e+06
newent_flc8_135,bench_bist_end_ns,77113.6
newent_flc8_135,bench_bist_start_ns,1018.6
newent_flc8_135,bench_cycles_per_event,1.015
newent_flc8_135,bench_cycles_per_group,21
newent_flc8_135,bench_groups_end_ns,80699
newent_flc8_135,bench_groups_start_ns,37140
newent_flc8_135,bench_rate_after_groups_cycles_per_event,1.946
newent_flc8_135,bench_rate_checkerboard_cycles_per_event,1.016
newent_flc8_135,bench_rate_half_choice_cycles_per_event,1.851
newent_flc8_135,bench_rate_lines_after_cycles_per_event,1.377
newent_flc8_135,bench_rate_lines_cycles_per_event,1.202
newent_flc8_135,bench_rate_merged_cycles_per_event,1.069
newent_flc8_135,bench_rate_mix_cycles,41022
newent_flc8_135,bench_rate_mix_cycles_allowed,65106
newent_flc8_135,bench_rate_mix_cycles_per_event,1.365
newent_flc8_135,bench_rate_vees_cycles_per_event,1.397
newent_flc8_135,bench_storm_cycles_per_group,27.944
newent_flc8_135,bench_stress_cycles_per_event,1.086
newent_flc8_135,bench_sweep_cycles_per_group,30.325
newent_flc8_135,bench_sweep_every_group_cycles_per_group,69.96
newent_flc8_135,bench_sweep_every_group_cycles_per_group_window,69.766
newent_flc8_135,bench_workload_end_ns,20183.1
newent_flc8_135,bench_workload_start_ns,159.272
newent_flc8_135,cell_area_um2,1.22411e+06
newent_flc8_135,core_area_um2,3.76707e+06
newent_flc8_135,die_area_um2,3.85345e+06
newent_flc8_135,excepted_endpoints,8012
newent_flc8_135,exceptions,13
newent_flc8_135,hold_slack_ns,0.142948
newent_flc8_135,max_delays_ns,47.407
newent_flc8_135,period_ns,7.407
newent_flc8_135,power_mw,100.823
newent_flc8_135,setup_slack_ns,0.124244
newent_flc8_135,synth_cells,47419
newent_flc8_135,timed_endpoints,113607
newent_flc8_135,wire_length_um,5.96615e+06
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
