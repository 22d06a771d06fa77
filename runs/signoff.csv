name,figure,value
newent_flc,bench_cycles_per_event,1.018
newent_flc,bench_cycles_per_group,70
newent_flc,bench_storm_cycles_per_group,70.952
newent_flc,bench_stress_cycles_per_event,1.392
newent_flc,cell_area_um2,938468
newent_flc,core_area_um2,3.29743e+06
newent_flc,die_area_um2,3.37829e+06
newent_flc,excepted_endpoints,6276
newent_flc,exceptions,13
newent_flc,hold_slack_ns,0.09249
newent_flc,max_delays_ns,48.333
newent_flc,period_ns,8.333
newent_flc,power_mw,80.1129
newent_flc,setup_slack_ns,0.48888
newent_flc,synth_cells,44249
newent_flc,timed_endpoints,82929
newent_flc,wire_length_um,4.38862e+06
