name,figure,value
glazing_ddm,bench_group_cycles,1024
glazing_ddm,bench_trim_latency_cycles,25
glazing_ddm,cell_area_um2,766268
glazing_ddm,core_area_um2,3.43531e+06
glazing_ddm,die_area_um2,3.52292e+06
glazing_ddm,excepted_endpoints,1992
glazing_ddm,exceptions,9
glazing_ddm,hold_slack_ns,0.114292
glazing_ddm,max_delays_ns,25.1
glazing_ddm,period_ns,7.2727
glazing_ddm,power_mw,61.873
glazing_ddm,setup_slack_ns,0.661209
glazing_ddm,synth_cells,40276
glazing_ddm,timed_endpoints,25349
glazing_ddm,wire_length_um,3.3983e+06
glazing_ddm_eco,bench_group_cycles,1024
glazing_ddm_eco,bench_trim_latency_cycles,25
glazing_ddm_eco,cell_area_um2,800715
glazing_ddm_eco,core_area_um2,3.51947e+06
glazing_ddm_eco,die_area_um2,3.61267e+06
glazing_ddm_eco,excepted_endpoints,1992
glazing_ddm_eco,exceptions,9
glazing_ddm_eco,hold_slack_ns,0.039272
glazing_ddm_eco,max_delays_ns,25.1
glazing_ddm_eco,period_ns,7.2727
glazing_ddm_eco,power_mw,96.9655
glazing_ddm_eco,setup_slack_ns,0.65697
glazing_ddm_eco,synth_cells,43812
glazing_ddm_eco,timed_endpoints,25697
glazing_ddm_eco,wire_length_um,3.38883e+06
