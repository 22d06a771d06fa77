name,figure,value
newent_flc,bench_bist_end_ns,86677.8
newent_flc,bench_bist_start_ns,1070.92
newent_flc,bench_cycles_per_event,1.015
newent_flc,bench_cycles_per_group,26.25
newent_flc,bench_groups_end_ns,103021
newent_flc,bench_groups_start_ns,41765.8
newent_flc,bench_rate_checkerboard_cycles_per_event,1.222
newent_flc,bench_rate_lines_cycles_per_event,1.202
newent_flc,bench_rate_mix_cycles,42017
newent_flc,bench_rate_mix_cycles_allowed,65106
newent_flc,bench_rate_mix_cycles_per_event,1.398
newent_flc,bench_rate_vees_cycles_per_event,1.978
newent_flc,bench_storm_cycles_per_group,28.165
newent_flc,bench_stress_cycles_per_event,1.097
newent_flc,bench_sweep_cycles_per_group,35.174
newent_flc,bench_workload_end_ns,22689.3
newent_flc,bench_workload_start_ns,162.513
newent_flc,cell_area_um2,1.04277e+06
newent_flc,core_area_um2,3.29743e+06
newent_flc,die_area_um2,3.37829e+06
newent_flc,excepted_endpoints,6576
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.118685
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,77.5251
newent_flc,setup_slack_ns,0.482495
newent_flc,synth_cells,38971
newent_flc,timed_endpoints,99869
newent_flc,wire_length_um,4.70607e+06
newent_flc8,bench_bist_end_ns,86677.8
newent_flc8,bench_bist_start_ns,1070.92
newent_flc8,bench_cycles_per_event,1.015
newent_flc8,bench_cycles_per_group,21
newent_flc8,bench_groups_end_ns,90769.8
newent_flc8,bench_groups_start_ns,41765.8
newent_flc8,bench_rate_checkerboard_cycles_per_event,1.222
newent_flc8,bench_rate_lines_cycles_per_event,1.202
newent_flc8,bench_rate_mix_cycles,42017
newent_flc8,bench_rate_mix_cycles_allowed,65106
newent_flc8,bench_rate_mix_cycles_per_event,1.398
newent_flc8,bench_rate_vees_cycles_per_event,1.978
newent_flc8,bench_storm_cycles_per_group,28.102
newent_flc8,bench_stress_cycles_per_event,1.097
newent_flc8,bench_sweep_cycles_per_group,31.228
newent_flc8,bench_workload_end_ns,22689.3
newent_flc8,bench_workload_start_ns,162.513
newent_flc8,cell_area_um2,1.2139e+06
newent_flc8,core_area_um2,3.71292e+06
newent_flc8,die_area_um2,3.79869e+06
newent_flc8,excepted_endpoints,7424
newent_flc8,exceptions,13
newent_flc8,hold_slack_ns,0.098034
newent_flc8,max_delays_ns,48.333
newent_flc8,period_ns,8.333
newent_flc8,power_mw,87.5926
newent_flc8,setup_slack_ns,0.291036
newent_flc8,synth_cells,44609
newent_flc8,timed_endpoints,114338
newent_flc8,wire_length_um,5.84666e+06
newent_flc8_135,bench_bist_end_ns,77113.6
newent_flc8_135,bench_bist_start_ns,1018.6
newent_flc8_135,bench_cycles_per_event,1.015
newent_flc8_135,bench_cycles_per_group,21
newent_flc8_135,bench_groups_end_ns,80691.6
newent_flc8_135,bench_groups_start_ns,37132.6
newent_flc8_135,bench_rate_checkerboard_cycles_per_event,1.222
newent_flc8_135,bench_rate_lines_cycles_per_event,1.202
newent_flc8_135,bench_rate_mix_cycles,42017
newent_flc8_135,bench_rate_mix_cycles_allowed,65106
newent_flc8_135,bench_rate_mix_cycles_per_event,1.398
newent_flc8_135,bench_rate_vees_cycles_per_event,1.978
newent_flc8_135,bench_storm_cycles_per_group,28.102
newent_flc8_135,bench_stress_cycles_per_event,1.097
newent_flc8_135,bench_sweep_cycles_per_group,31.228
newent_flc8_135,bench_workload_end_ns,20175.7
newent_flc8_135,bench_workload_start_ns,151.864
newent_flc8_135,cell_area_um2,1.22529e+06
newent_flc8_135,core_area_um2,3.76707e+06
newent_flc8_135,die_area_um2,3.85345e+06
newent_flc8_135,excepted_endpoints,7420
newent_flc8_135,exceptions,13
newent_flc8_135,hold_slack_ns,0.122092
newent_flc8_135,max_delays_ns,47.407
newent_flc8_135,period_ns,7.407
newent_flc8_135,power_mw,97.866
newent_flc8_135,setup_slack_ns,0.078124
newent_flc8_135,synth_cells,46050
newent_flc8_135,timed_endpoints,114532
newent_flc8_135,wire_length_um,5.83953e+06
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
