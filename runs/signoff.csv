name,figure,value
newent_flc,bench_bist_end_ns,87061.1
newent_flc,bench_bist_start_ns,1004.25
newent_flc,bench_cycles_per_event,1.018
newent_flc,bench_cycles_per_group,70
newent_flc,bench_storm_cycles_per_group,70
newent_flc,bench_stress_cycles_per_event,1.392
newent_flc,cell_area_um2,1.035e+06
newent_flc,core_area_um2,3.45026e+06
newent_flc,die_area_um2,3.53296e+06
newent_flc,excepted_endpoints,6320
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.073379
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,107.661
newent_flc,setup_slack_ns,0.32729
newent_flc,synth_cells,48246
newent_flc,timed_endpoints,90957
newent_flc,wire_length_um,4.71963e+06
