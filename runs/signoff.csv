name,figure,value
glazing_ddm,bench_group_cycles,1024
glazing_ddm,bench_trim_latency_cycles,25
glazing_ddm,cell_area_um2,764321
glazing_ddm,core_area_um2,3.43531e+06
glazing_ddm,die_area_um2,3.52292e+06
glazing_ddm,excepted_endpoints,1992
glazing_ddm,exceptions,9
glazing_ddm,hold_slack_ns,0.101919
glazing_ddm,max_delays_ns,25.1
glazing_ddm,period_ns,6.6667
glazing_ddm,power_mw,66.5537
glazing_ddm,power_recovery_mw,66.5537
glazing_ddm,setup_slack_ns,0.463923
glazing_ddm,synth_cells,41238
glazing_ddm,timed_endpoints,25349
glazing_ddm,wire_length_um,3.40349e+06
glazing_ddm_lr,bench_group_cycles,2048
glazing_ddm_lr,bench_trim_latency_cycles,25
glazing_ddm_lr,cell_area_um2,772635
glazing_ddm_lr,core_area_um2,4.54808e+06
glazing_ddm_lr,die_area_um2,4.65393e+06
glazing_ddm_lr,excepted_endpoints,2008
glazing_ddm_lr,exceptions,9
glazing_ddm_lr,hold_slack_ns,0.101343
glazing_ddm_lr,max_delays_ns,25.1
glazing_ddm_lr,period_ns,6.6667
glazing_ddm_lr,power_mw,76.6241
glazing_ddm_lr,setup_slack_ns,0.386601
glazing_ddm_lr,synth_cells,41145
glazing_ddm_lr,timed_endpoints,25405
glazing_ddm_lr,wire_length_um,3.63663e+06
