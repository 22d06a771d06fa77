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
newent_flc,cell_area_um2,986328
newent_flc,core_area_um2,3.29743e+06
newent_flc,die_area_um2,3.37829e+06
newent_flc,excepted_endpoints,6376
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.101048
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,77.4631
newent_flc,setup_slack_ns,0.282764
newent_flc,synth_cells,38579
newent_flc,timed_endpoints,95352
newent_flc,wire_length_um,4.50357e+06
