name,figure,value
glazing_ddm,bench_group_cycles,1024
glazing_ddm,bench_trim_latency_cycles,25
glazing_ddm,cell_area_um2,762355
glazing_ddm,core_area_um2,3.43531e+06
glazing_ddm,die_area_um2,3.52292e+06
glazing_ddm,excepted_endpoints,1994
glazing_ddm,exceptions,9
glazing_ddm,hold_slack_ns,0.099888
glazing_ddm,max_delays_ns,25.1
glazing_ddm,period_ns,6.6667
glazing_ddm,power_mw,66.1424
glazing_ddm,power_recovery_mw,66.1424
glazing_ddm,setup_slack_ns,0.415858
glazing_ddm,synth_cells,41781
glazing_ddm,timed_endpoints,25350
glazing_ddm,wire_length_um,3.39899e+06
glazing_ddm_lr,bench_group_cycles,2048
glazing_ddm_lr,bench_trim_latency_cycles,25
glazing_ddm_lr,cell_area_um2,774148
glazing_ddm_lr,core_area_um2,4.54808e+06
glazing_ddm_lr,die_area_um2,4.65393e+06
glazing_ddm_lr,excepted_endpoints,2010
glazing_ddm_lr,exceptions,9
glazing_ddm_lr,hold_slack_ns,0.100956
glazing_ddm_lr,max_delays_ns,25.1
glazing_ddm_lr,period_ns,6.6667
glazing_ddm_lr,power_mw,75.8429
glazing_ddm_lr,setup_slack_ns,0.443266
glazing_ddm_lr,synth_cells,41697
glazing_ddm_lr,timed_endpoints,25406
glazing_ddm_lr,wire_length_um,3.58766e+06
