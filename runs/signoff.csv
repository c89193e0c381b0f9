name,figure,value
rdv_slice,bench_cycles,29914
rdv_slice,bench_event_rate_permille,1000
rdv_slice,bench_hot_rate_permille,1000
rdv_slice,bench_hot_sweep_ns,853
rdv_slice,bench_latency_cycles,9
rdv_slice,bench_sweep_ns,865
rdv_slice,cell_area_um2,1590.68
rdv_slice,core_area_um2,9214.79
rdv_slice,die_area_um2,9593.64
rdv_slice,excepted_endpoints,0
rdv_slice,exceptions,2
rdv_slice,hold_slack_ns,0.012482
rdv_slice,period_ns,1.111
rdv_slice,power_mw,12.2159
rdv_slice,setup_slack_ns,0.065681
rdv_slice,synth_cells,8394
rdv_slice,timed_endpoints,8702
rdv_slice,wire_length_um,86740.9
rdv_slice_1ghz,bench_cycles,29914
rdv_slice_1ghz,bench_event_rate_permille,1000
rdv_slice_1ghz,bench_hot_rate_permille,1000
rdv_slice_1ghz,bench_hot_sweep_ns,853
rdv_slice_1ghz,bench_latency_cycles,9
rdv_slice_1ghz,bench_sweep_ns,865
rdv_slice_1ghz,cell_area_um2,1590.68
rdv_slice_1ghz,core_area_um2,9214.79
rdv_slice_1ghz,die_area_um2,9593.64
rdv_slice_1ghz,excepted_endpoints,0
rdv_slice_1ghz,exceptions,2
rdv_slice_1ghz,hold_slack_ns,0.012482
rdv_slice_1ghz,period_ns,1
rdv_slice_1ghz,power_mw,13.5414
rdv_slice_1ghz,setup_slack_ns,0.018023
rdv_slice_1ghz,synth_cells,8394
rdv_slice_1ghz,timed_endpoints,8702
rdv_slice_1ghz,wire_length_um,86740.9
rdv_top,bench_cycles,29914
rdv_top,bench_event_rate_permille,1000
rdv_top,bench_hot_rate_permille,1000
rdv_top,bench_hot_sweep_ns,853
rdv_top,bench_latency_cycles,9
rdv_top,bench_stall_one_sweep_ns,1153
rdv_top,bench_stall_sweep_ns,1138
rdv_top,bench_stall_toggle_sweep_ns,1182
rdv_top,bench_sweep_ns,865
rdv_top,cell_area_um2,965.254
rdv_top,core_area_um2,97540.9
rdv_top,die_area_um2,98940.6
rdv_top,excepted_endpoints,8
rdv_top,exceptions,7
rdv_top,hold_slack_ns,0.012552
rdv_top,max_delays_ns,3.333
rdv_top,period_ns,1.111
rdv_top,power_mw,100.016
rdv_top,setup_slack_ns,0.146415
rdv_top,synth_cells,3483
rdv_top,timed_endpoints,6041
rdv_top,wire_length_um,149754
rdv_top_1ghz,bench_cycles,29914
rdv_top_1ghz,bench_event_rate_permille,1000
rdv_top_1ghz,bench_hot_rate_permille,1000
rdv_top_1ghz,bench_hot_sweep_ns,853
rdv_top_1ghz,bench_latency_cycles,9
rdv_top_1ghz,bench_stall_one_sweep_ns,1153
rdv_top_1ghz,bench_stall_sweep_ns,1138
rdv_top_1ghz,bench_stall_toggle_sweep_ns,1182
rdv_top_1ghz,bench_sweep_ns,865
rdv_top_1ghz,cell_area_um2,965.254
rdv_top_1ghz,core_area_um2,97540.9
rdv_top_1ghz,die_area_um2,98940.6
rdv_top_1ghz,excepted_endpoints,8
rdv_top_1ghz,exceptions,7
rdv_top_1ghz,hold_slack_ns,0.012552
rdv_top_1ghz,max_delays_ns,3
rdv_top_1ghz,period_ns,1
rdv_top_1ghz,power_mw,110.87
rdv_top_1ghz,setup_slack_ns,0.035415
rdv_top_1ghz,synth_cells,3483
rdv_top_1ghz,timed_endpoints,6041
rdv_top_1ghz,wire_length_um,149754
rdv_top_eco1,bench_cycles,29912
rdv_top_eco1,bench_event_rate_permille,1000
rdv_top_eco1,bench_hot_rate_permille,1000
rdv_top_eco1,bench_hot_sweep_ns,853
rdv_top_eco1,bench_latency_cycles,9
rdv_top_eco1,bench_stall_one_sweep_ns,1153
rdv_top_eco1,bench_stall_sweep_ns,1138
rdv_top_eco1,bench_stall_toggle_sweep_ns,1182
rdv_top_eco1,bench_sweep_ns,865
rdv_top_eco1,cell_area_um2,918.598
rdv_top_eco1,core_area_um2,97540.9
rdv_top_eco1,die_area_um2,98940.6
rdv_top_eco1,excepted_endpoints,10
rdv_top_eco1,exceptions,7
rdv_top_eco1,hold_slack_ns,0.012789
rdv_top_eco1,max_delays_ns,3.333
rdv_top_eco1,period_ns,1.111
rdv_top_eco1,power_mw,159.95
rdv_top_eco1,setup_slack_ns,0.129604
rdv_top_eco1,synth_cells,3512
rdv_top_eco1,timed_endpoints,6037
rdv_top_eco1,wire_length_um,138319
rdv_top_eco1_1ghz,bench_cycles,29912
rdv_top_eco1_1ghz,bench_event_rate_permille,1000
rdv_top_eco1_1ghz,bench_hot_rate_permille,1000
rdv_top_eco1_1ghz,bench_hot_sweep_ns,853
rdv_top_eco1_1ghz,bench_latency_cycles,9
rdv_top_eco1_1ghz,bench_stall_one_sweep_ns,1153
rdv_top_eco1_1ghz,bench_stall_sweep_ns,1138
rdv_top_eco1_1ghz,bench_stall_toggle_sweep_ns,1182
rdv_top_eco1_1ghz,bench_sweep_ns,865
rdv_top_eco1_1ghz,cell_area_um2,918.598
rdv_top_eco1_1ghz,core_area_um2,97540.9
rdv_top_eco1_1ghz,die_area_um2,98940.6
rdv_top_eco1_1ghz,excepted_endpoints,10
rdv_top_eco1_1ghz,exceptions,7
rdv_top_eco1_1ghz,hold_slack_ns,0.012789
rdv_top_eco1_1ghz,max_delays_ns,3
rdv_top_eco1_1ghz,period_ns,1
rdv_top_eco1_1ghz,power_mw,177.457
rdv_top_eco1_1ghz,setup_slack_ns,0.018604
rdv_top_eco1_1ghz,synth_cells,3512
rdv_top_eco1_1ghz,timed_endpoints,6037
rdv_top_eco1_1ghz,wire_length_um,138319
rdv_top_eco2,bench_cycles,29912
rdv_top_eco2,bench_event_rate_permille,1000
rdv_top_eco2,bench_hot_rate_permille,1000
rdv_top_eco2,bench_hot_sweep_ns,853
rdv_top_eco2,bench_latency_cycles,9
rdv_top_eco2,bench_stall_one_sweep_ns,1153
rdv_top_eco2,bench_stall_sweep_ns,1138
rdv_top_eco2,bench_stall_toggle_sweep_ns,1182
rdv_top_eco2,bench_sweep_ns,865
rdv_top_eco2,cell_area_um2,974.236
rdv_top_eco2,core_area_um2,97540.9
rdv_top_eco2,die_area_um2,98940.6
rdv_top_eco2,excepted_endpoints,10
rdv_top_eco2,exceptions,7
rdv_top_eco2,hold_slack_ns,0.013775
rdv_top_eco2,max_delays_ns,3.333
rdv_top_eco2,period_ns,1.111
rdv_top_eco2,power_mw,160.226
rdv_top_eco2,setup_slack_ns,0.154864
rdv_top_eco2,synth_cells,3534
rdv_top_eco2,timed_endpoints,6037
rdv_top_eco2,wire_length_um,148157
rdv_top_eco2_1ghz,bench_cycles,29912
rdv_top_eco2_1ghz,bench_event_rate_permille,1000
rdv_top_eco2_1ghz,bench_hot_rate_permille,1000
rdv_top_eco2_1ghz,bench_hot_sweep_ns,853
rdv_top_eco2_1ghz,bench_latency_cycles,9
rdv_top_eco2_1ghz,bench_stall_one_sweep_ns,1153
rdv_top_eco2_1ghz,bench_stall_sweep_ns,1138
rdv_top_eco2_1ghz,bench_stall_toggle_sweep_ns,1182
rdv_top_eco2_1ghz,bench_sweep_ns,865
rdv_top_eco2_1ghz,cell_area_um2,974.236
rdv_top_eco2_1ghz,core_area_um2,97540.9
rdv_top_eco2_1ghz,die_area_um2,98940.6
rdv_top_eco2_1ghz,excepted_endpoints,10
rdv_top_eco2_1ghz,exceptions,7
rdv_top_eco2_1ghz,hold_slack_ns,0.013775
rdv_top_eco2_1ghz,max_delays_ns,3
rdv_top_eco2_1ghz,period_ns,1
rdv_top_eco2_1ghz,power_mw,177.761
rdv_top_eco2_1ghz,setup_slack_ns,0.043864
rdv_top_eco2_1ghz,synth_cells,3534
rdv_top_eco2_1ghz,timed_endpoints,6037
rdv_top_eco2_1ghz,wire_length_um,148157
