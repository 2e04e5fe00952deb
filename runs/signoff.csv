name,figure,value
rfe,bench_context_load_latency_cycles,6
rfe,bench_det_samples_per_cycle,1.9612
rfe,bench_timing_loop_latency_cycles,13
rfe,cell_area_um2,8234.92
rfe,core_area_um2,24247
rfe,die_area_um2,24943
rfe,excepted_endpoints,464
rfe,exceptions,14
rfe,hold_slack_ns,0.010987
rfe,max_delays_ns,0.6
rfe,period_ns,0.6667
rfe,power_mw,109.646
rfe,setup_slack_ns,0.015616
rfe,synth_cells,48472
rfe,timed_endpoints,34042
rfe,wire_length_um,465234
rfe-metal,bench_context_load_latency_cycles,6
rfe-metal,bench_det_samples_per_cycle,1.9612
rfe-metal,bench_timing_loop_latency_cycles,13
rfe-metal,cell_area_um2,8234.92
rfe-metal,core_area_um2,24247
rfe-metal,die_area_um2,24943
rfe-metal,excepted_endpoints,464
rfe-metal,exceptions,14
rfe-metal,hold_slack_ns,0.010987
rfe-metal,max_delays_ns,0.6
rfe-metal,period_ns,0.6667
rfe-metal,power_mw,109.646
rfe-metal,setup_slack_ns,0.015616
rfe-metal,synth_cells,48936
rfe-metal,timed_endpoints,34042
rfe-metal,wire_length_um,465371
rfe-release,bench_context_load_latency_cycles,6
rfe-release,bench_det_samples_per_cycle,1.9612
rfe-release,bench_timing_loop_latency_cycles,13
rfe-release,cell_area_um2,8291.79
rfe-release,core_area_um2,24247
rfe-release,die_area_um2,24943
rfe-release,excepted_endpoints,468
rfe-release,exceptions,14
rfe-release,hold_slack_ns,0.012355
rfe-release,max_delays_ns,0.6
rfe-release,period_ns,0.6667
rfe-release,power_mw,109.799
rfe-release,setup_slack_ns,0.015183
rfe-release,synth_cells,49338
rfe-release,timed_endpoints,34094
rfe-release,wire_length_um,459773
rfe18,bench_context_load_latency_cycles,6
rfe18,bench_det_samples_per_cycle,1.9612
rfe18,bench_timing_loop_latency_cycles,13
rfe18,cell_area_um2,7628.77
rfe18,core_area_um2,22363.9
rfe18,die_area_um2,23032.5
rfe18,excepted_endpoints,468
rfe18,exceptions,14
rfe18,hold_slack_ns,0.010026
rfe18,max_delays_ns,0.6
rfe18,period_ns,0.6667
rfe18,power_mw,101.622
rfe18,setup_slack_ns,0.017355
rfe18,synth_cells,44920
rfe18,timed_endpoints,31678
rfe18,wire_length_um,404594
rfe18-power,bench_context_load_latency_cycles,6
rfe18-power,bench_det_samples_per_cycle,1.9612
rfe18-power,bench_timing_loop_latency_cycles,13
rfe18-power,cell_area_um2,7650.87
rfe18-power,core_area_um2,22363.9
rfe18-power,die_area_um2,23032.5
rfe18-power,excepted_endpoints,468
rfe18-power,exceptions,14
rfe18-power,hold_slack_ns,0.011784
rfe18-power,max_delays_ns,0.6
rfe18-power,period_ns,0.6667
rfe18-power,power_mw,53.6305
rfe18-power,setup_slack_ns,0.017416
rfe18-power,synth_cells,44793
rfe18-power,timed_endpoints,31706
rfe18-power,wire_length_um,402383
rfe18_1600,bench_context_load_latency_cycles,6
rfe18_1600,bench_det_samples_per_cycle,1.9614
rfe18_1600,bench_timing_loop_latency_cycles,13
rfe18_1600,cell_area_um2,7946.44
rfe18_1600,core_area_um2,22363.9
rfe18_1600,die_area_um2,23032.5
rfe18_1600,excepted_endpoints,468
rfe18_1600,exceptions,14
rfe18_1600,hold_slack_ns,0.012022
rfe18_1600,max_delays_ns,0.6
rfe18_1600,period_ns,0.625
rfe18_1600,power_mw,56.5474
rfe18_1600,setup_slack_ns,0.012108
rfe18_1600,synth_cells,46265
rfe18_1600,timed_endpoints,31700
rfe18_1600,wire_length_um,406837
