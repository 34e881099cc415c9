name,figure,value
edge_smoother,bench_latency_cycles,10
edge_smoother,bench_pixel_rate_permille,992
edge_smoother,bench_workload_end_ns,592151
edge_smoother,bench_workload_start_ns,413874
edge_smoother,cell_area_um2,442933
edge_smoother,core_area_um2,2.2728e+06
edge_smoother,die_area_um2,2.37095e+06
edge_smoother,excepted_endpoints,432
edge_smoother,exceptions,10
edge_smoother,hold_slack_ns,0.042103
edge_smoother,max_delays_ns,8
edge_smoother,period_ns,8.695
edge_smoother,power_mw,32.5479
edge_smoother,setup_slack_ns,0.490176
edge_smoother,synth_cells,16907
edge_smoother,timed_endpoints,31775
edge_smoother,wire_length_um,1.42935e+06
edge_smoother_130,bench_latency_cycles,10
edge_smoother_130,bench_pixel_rate_permille,992
edge_smoother_130,bench_workload_end_ns,503162
edge_smoother_130,bench_workload_start_ns,345474
edge_smoother_130,cell_area_um2,442674
edge_smoother_130,core_area_um2,2.2728e+06
edge_smoother_130,die_area_um2,2.37095e+06
edge_smoother_130,excepted_endpoints,648
edge_smoother_130,exceptions,13
edge_smoother_130,hold_slack_ns,0.047447
edge_smoother_130,max_delays_ns,7.692
edge_smoother_130,period_ns,7.692
edge_smoother_130,power_mw,37.9029
edge_smoother_130,setup_slack_ns,0.240775
edge_smoother_130,synth_cells,16907
edge_smoother_130,timed_endpoints,31775
edge_smoother_130,wire_length_um,1.42933e+06
edge_smoother_eco,bench_latency_cycles,10
edge_smoother_eco,bench_pixel_rate_permille,992
edge_smoother_eco,bench_workload_end_ns,582704
edge_smoother_eco,bench_workload_start_ns,411894
edge_smoother_eco,cell_area_um2,442933
edge_smoother_eco,core_area_um2,2.2728e+06
edge_smoother_eco,die_area_um2,2.37095e+06
edge_smoother_eco,excepted_endpoints,432
edge_smoother_eco,exceptions,10
edge_smoother_eco,hold_slack_ns,0.042103
edge_smoother_eco,max_delays_ns,8
edge_smoother_eco,period_ns,8.333
edge_smoother_eco,power_mw,33.2777
edge_smoother_eco,setup_slack_ns,0.128176
edge_smoother_eco,synth_cells,16907
edge_smoother_eco,timed_endpoints,31775
edge_smoother_eco,wire_length_um,1.42935e+06
edge_smoother_single_port,bench_latency_cycles,10
edge_smoother_single_port,bench_pixel_rate_permille,992
edge_smoother_single_port,bench_workload_end_ns,592151
edge_smoother_single_port,bench_workload_start_ns,413874
edge_smoother_single_port,cell_area_um2,464007
edge_smoother_single_port,core_area_um2,1.84389e+06
edge_smoother_single_port,die_area_um2,1.93239e+06
edge_smoother_single_port,excepted_endpoints,432
edge_smoother_single_port,exceptions,10
edge_smoother_single_port,hold_slack_ns,0.067881
edge_smoother_single_port,max_delays_ns,8
edge_smoother_single_port,period_ns,8.695
edge_smoother_single_port,power_mw,19.2843
edge_smoother_single_port,setup_slack_ns,0.147862
edge_smoother_single_port,synth_cells,17999
edge_smoother_single_port,timed_endpoints,38204
edge_smoother_single_port,wire_length_um,1.56697e+06
