name,figure,value
rxfe_lane,bench_cycles,4096
rxfe_lane,bench_idle_end_ns,4414.1
rxfe_lane,bench_idle_start_ns,3674.1
rxfe_lane,bench_load_end_ns,3645.2
rxfe_lane,bench_load_start_ns,614.9
rxfe_lane,bench_samples_per_cycle,2
rxfe_lane,cell_area_um2,9790.81
rxfe_lane,core_area_um2,13808.7
rxfe_lane,die_area_um2,14324.9
rxfe_lane,excepted_endpoints,22003
rxfe_lane,exceptions,12
rxfe_lane,hold_slack_ns,0.010773
rxfe_lane,max_delays_ns,12.3702
rxfe_lane,period_ns,0.7407
rxfe_lane,power_mw,28.8903
rxfe_lane,setup_slack_ns,0.015345
rxfe_lane,synth_cells,57594
rxfe_lane,timed_endpoints,54551
rxfe_lane,wire_length_um,295764
rxfe_lane_r15,bench_cycles,4096
rxfe_lane_r15,bench_idle_end_ns,4414.1
rxfe_lane_r15,bench_idle_start_ns,3674.1
rxfe_lane_r15,bench_load_end_ns,3645.2
rxfe_lane_r15,bench_load_start_ns,614.9
rxfe_lane_r15,bench_samples_per_cycle,2
rxfe_lane_r15,cell_area_um2,9894.5
rxfe_lane_r15,core_area_um2,13808.7
rxfe_lane_r15,die_area_um2,14324.9
rxfe_lane_r15,excepted_endpoints,22405
rxfe_lane_r15,exceptions,12
rxfe_lane_r15,hold_slack_ns,0.008888
rxfe_lane_r15,max_delays_ns,12.3702
rxfe_lane_r15,period_ns,0.7407
rxfe_lane_r15,power_mw,28.9151
rxfe_lane_r15,setup_slack_ns,0.023058
rxfe_lane_r15,synth_cells,58426
rxfe_lane_r15,timed_endpoints,55546
rxfe_lane_r15,wire_length_um,308625
rxfe_lane_r16,bench_cycles,4096
rxfe_lane_r16,bench_idle_end_ns,4414.1
rxfe_lane_r16,bench_idle_start_ns,3674.1
rxfe_lane_r16,bench_load_end_ns,3645.2
rxfe_lane_r16,bench_load_start_ns,614.9
rxfe_lane_r16,bench_samples_per_cycle,2
rxfe_lane_r16,cell_area_um2,10018.5
rxfe_lane_r16,core_area_um2,13808.7
rxfe_lane_r16,die_area_um2,14324.9
rxfe_lane_r16,excepted_endpoints,22405
rxfe_lane_r16,exceptions,12
rxfe_lane_r16,hold_slack_ns,0.009697
rxfe_lane_r16,max_delays_ns,12.3702
rxfe_lane_r16,period_ns,0.7407
rxfe_lane_r16,power_mw,29.9429
rxfe_lane_r16,setup_slack_ns,0.017623
rxfe_lane_r16,synth_cells,57590
rxfe_lane_r16,timed_endpoints,55546
rxfe_lane_r16,wire_length_um,296897
rxfe_top,bench_cycles,7453
rxfe_top,bench_idle_end_ns,5184.2
rxfe_top,bench_idle_start_ns,4074.2
rxfe_top,bench_load_end_ns,4000.2
rxfe_top,bench_load_start_ns,969.9
rxfe_top,bench_samples_per_cycle,8
rxfe_top,cell_area_um2,2224.66
rxfe_top,core_area_um2,20017.6
rxfe_top,die_area_um2,83165.2
rxfe_top,excepted_endpoints,370
rxfe_top,exceptions,15
rxfe_top,hold_slack_ns,0.004092
rxfe_top,max_delays_ns,13.7114
rxfe_top,period_ns,0.7407
rxfe_top,power_mw,240.195
rxfe_top,setup_slack_ns,0.018572
rxfe_top,synth_cells,8296
rxfe_top,timed_endpoints,15717
rxfe_top,wire_length_um,483005
rxfe_top_eco,bench_cycles,7453
rxfe_top_eco,bench_idle_end_ns,5184.2
rxfe_top_eco,bench_idle_start_ns,4074.2
rxfe_top_eco,bench_load_end_ns,4000.2
rxfe_top_eco,bench_load_start_ns,969.9
rxfe_top_eco,bench_samples_per_cycle,8
rxfe_top_eco,cell_area_um2,2228.13
rxfe_top_eco,core_area_um2,20017.6
rxfe_top_eco,die_area_um2,83165.2
rxfe_top_eco,excepted_endpoints,380
rxfe_top_eco,exceptions,18
rxfe_top_eco,hold_slack_ns,0.006185
rxfe_top_eco,max_delays_ns,13.7114
rxfe_top_eco,period_ns,0.7407
rxfe_top_eco,power_mw,240.219
rxfe_top_eco,setup_slack_ns,0.018009
rxfe_top_eco,synth_cells,9660
rxfe_top_eco,timed_endpoints,15725
rxfe_top_eco,wire_length_um,485638
rxfe_top_eco14,bench_cycles,7453
rxfe_top_eco14,bench_idle_end_ns,5184.2
rxfe_top_eco14,bench_idle_start_ns,4074.2
rxfe_top_eco14,bench_load_end_ns,4000.2
rxfe_top_eco14,bench_load_start_ns,969.9
rxfe_top_eco14,bench_samples_per_cycle,8
rxfe_top_eco14,cell_area_um2,2231.29
rxfe_top_eco14,core_area_um2,20017.6
rxfe_top_eco14,die_area_um2,83165.2
rxfe_top_eco14,excepted_endpoints,399
rxfe_top_eco14,exceptions,19
rxfe_top_eco14,hold_slack_ns,0.005986
rxfe_top_eco14,max_delays_ns,15.0114
rxfe_top_eco14,period_ns,0.7407
rxfe_top_eco14,power_mw,240.231
rxfe_top_eco14,setup_slack_ns,0.017632
rxfe_top_eco14,synth_cells,8419
rxfe_top_eco14,timed_endpoints,15738
rxfe_top_eco14,wire_length_um,486051
rxfe_top_r15,bench_cycles,7453
rxfe_top_r15,bench_idle_end_ns,5184.2
rxfe_top_r15,bench_idle_start_ns,4074.2
rxfe_top_r15,bench_load_end_ns,4000.2
rxfe_top_r15,bench_load_start_ns,969.9
rxfe_top_r15,bench_samples_per_cycle,8
rxfe_top_r15,cell_area_um2,2231.29
rxfe_top_r15,core_area_um2,20017.6
rxfe_top_r15,die_area_um2,83165.2
rxfe_top_r15,excepted_endpoints,399
rxfe_top_r15,exceptions,19
rxfe_top_r15,hold_slack_ns,0.005986
rxfe_top_r15,max_delays_ns,15.0114
rxfe_top_r15,period_ns,0.7407
rxfe_top_r15,power_mw,240.285
rxfe_top_r15,setup_slack_ns,0.003424
rxfe_top_r15,synth_cells,8406
rxfe_top_r15,timed_endpoints,15738
rxfe_top_r15,wire_length_um,486051
rxfe_top_r16,bench_cycles,7453
rxfe_top_r16,bench_idle_end_ns,5184.2
rxfe_top_r16,bench_idle_start_ns,4074.2
rxfe_top_r16,bench_load_end_ns,4000.2
rxfe_top_r16,bench_load_start_ns,969.9
rxfe_top_r16,bench_samples_per_cycle,8
rxfe_top_r16,cell_area_um2,2231.29
rxfe_top_r16,core_area_um2,20017.6
rxfe_top_r16,die_area_um2,83165.2
rxfe_top_r16,excepted_endpoints,399
rxfe_top_r16,exceptions,19
rxfe_top_r16,hold_slack_ns,0.005986
rxfe_top_r16,max_delays_ns,15.0114
rxfe_top_r16,period_ns,0.7407
rxfe_top_r16,power_mw,244.396
rxfe_top_r16,setup_slack_ns,0.017174
rxfe_top_r16,synth_cells,8462
rxfe_top_r16,timed_endpoints,15738
rxfe_top_r16,wire_length_um,486051
