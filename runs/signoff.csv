name,figure,value
srh_pipe,bench_descriptors_per_ns,8
srh_pipe,bench_latency_cycles,16
srh_pipe,bench_window_end_ns,31943
srh_pipe,bench_window_start_ns,29943
srh_pipe,cell_area_um2,1978.39
srh_pipe,core_area_um2,22538.3
srh_pipe,die_area_um2,23204.4
srh_pipe,excepted_endpoints,0
srh_pipe,exceptions,2
srh_pipe,hold_slack_ns,0.009766
srh_pipe,period_ns,1
srh_pipe,power_mw,58.5589
srh_pipe,setup_slack_ns,0.1435
srh_pipe,synth_cells,10473
srh_pipe,timed_endpoints,13554
srh_pipe,wire_length_um,145091
srh_pipe_reduced,bench_descriptors_per_ns,8
srh_pipe_reduced,bench_latency_cycles,16
srh_pipe_reduced,bench_window_end_ns,31943
srh_pipe_reduced,bench_window_start_ns,29943
srh_pipe_reduced,cell_area_um2,2016.12
srh_pipe_reduced,core_area_um2,20907.3
srh_pipe_reduced,die_area_um2,21554.1
srh_pipe_reduced,excepted_endpoints,0
srh_pipe_reduced,exceptions,2
srh_pipe_reduced,hold_slack_ns,0.012028
srh_pipe_reduced,period_ns,1
srh_pipe_reduced,power_mw,58.6497
srh_pipe_reduced,setup_slack_ns,0.153659
srh_pipe_reduced,synth_cells,10473
srh_pipe_reduced,timed_endpoints,13554
srh_pipe_reduced,wire_length_um,144612
srh_top,bench_descriptors_per_ns,8
srh_top,bench_latency_cycles,16
srh_top,bench_window_end_ns,31943
srh_top,bench_window_start_ns,29943
srh_top,cell_area_um2,5101.47
srh_top,core_area_um2,287203
srh_top,die_area_um2,287203
srh_top,excepted_endpoints,464
srh_top,exceptions,14
srh_top,hold_slack_ns,0.010904
srh_top,max_delays_ns,11
srh_top,period_ns,1
srh_top,power_mw,499.397
srh_top,setup_slack_ns,0.026003
srh_top,synth_cells,12817
srh_top,timed_endpoints,31086
srh_top,wire_length_um,1.61405e+06
srh_top_reduced,bench_descriptors_per_ns,8
srh_top_reduced,bench_latency_cycles,16
srh_top_reduced,bench_window_end_ns,31943
srh_top_reduced,bench_window_start_ns,29943
srh_top_reduced,cell_area_um2,5946.63
srh_top_reduced,core_area_um2,272600
srh_top_reduced,die_area_um2,272600
srh_top_reduced,excepted_endpoints,464
srh_top_reduced,exceptions,14
srh_top_reduced,hold_slack_ns,0.009791
srh_top_reduced,max_delays_ns,11
srh_top_reduced,period_ns,1
srh_top_reduced,power_mw,501.786
srh_top_reduced,setup_slack_ns,0.060579
srh_top_reduced,synth_cells,12817
srh_top_reduced,timed_endpoints,31086
srh_top_reduced,wire_length_um,1.66464e+06
