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
newent_flc,bench_sweep_cycles_per_group,34.679
newent_flc,bench_sweep_every_group_cycles_per_group,69.963
newent_flc,bench_sweep_every_group_cycles_per_group_window,69.732
newent_flc,bench_workload_end_ns,22697.6
newent_flc,bench_workload_start_ns,170.847
newent_flc,cell_area_um2,1.04193e+06
newent_flc,core_area_um2,3.29743e+06
newent_flc,die_area_um2,3.37829e+06
newent_flc,excepted_endpoints,7080
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.100232
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,79.0974
newent_flc,setup_slack_ns,0.379787
newent_flc,synth_cells,40008
newent_flc,timed_endpoints,99829
newent_flc,wire_length_um,4.92528e+06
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
newent_flc8,bench_sweep_cycles_per_group,30.325
newent_flc8,bench_sweep_every_group_cycles_per_group,69.96
newent_flc8,bench_sweep_every_group_cycles_per_group_window,69.766
newent_flc8,bench_workload_end_ns,22697.6
newent_flc8,bench_workload_start_ns,170.847
newent_flc8,cell_area_um2,1.19771e+06
newent_flc8,core_area_um2,3.71292e+06
newent_flc8,die_area_um2,3.79869e+06
newent_flc8,excepted_endpoints,8024
newent_flc8,exceptions,13
newent_flc8,hold_slack_ns,0.101842
newent_flc8,max_delays_ns,48.333
newent_flc8,period_ns,8.333
newent_flc8,power_mw,87.5169
newent_flc8,setup_slack_ns,0.359364
newent_flc8,synth_cells,46058
newent_flc8,timed_endpoints,113642
newent_flc8,wire_length_um,5.65301e+06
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
