name,figure,value
drf_ctrl,bench_first_operand_cycles,6
drf_ctrl,bench_idle_from_ns,48.7
drf_ctrl,bench_idle_to_ns,1934.7
drf_ctrl,bench_steady_from_ns,1569.7
drf_ctrl,bench_steady_to_ns,4398.7
drf_ctrl,bench_throughput_pct,85.3
drf_ctrl,cell_area_um2,4352.71
drf_ctrl,core_area_um2,8324.48
drf_ctrl,die_area_um2,8751.5
drf_ctrl,excepted_endpoints,0
drf_ctrl,exceptions,2
drf_ctrl,hold_slack_ns,0.004999
drf_ctrl,period_ns,0.943
drf_ctrl,power_mw,11.4224
drf_ctrl,setup_slack_ns,0.004582
drf_ctrl,synth_cells,25446
drf_ctrl,timed_endpoints,18708
drf_ctrl,wire_length_um,209249
drf_ctrl_eco,bench_first_operand_cycles,6
drf_ctrl_eco,bench_idle_from_ns,48.7
drf_ctrl_eco,bench_idle_to_ns,1934.7
drf_ctrl_eco,bench_steady_from_ns,1569.7
drf_ctrl_eco,bench_steady_to_ns,4398.7
drf_ctrl_eco,bench_throughput_pct,85.3
drf_ctrl_eco,cell_area_um2,4408.7
drf_ctrl_eco,core_area_um2,8324.48
drf_ctrl_eco,die_area_um2,8751.5
drf_ctrl_eco,excepted_endpoints,0
drf_ctrl_eco,exceptions,2
drf_ctrl_eco,hold_slack_ns,0.00199
drf_ctrl_eco,period_ns,0.943
drf_ctrl_eco,power_mw,11.4543
drf_ctrl_eco,setup_slack_ns,0.004586
drf_ctrl_eco,synth_cells,29512
drf_ctrl_eco,timed_endpoints,18708
drf_ctrl_eco,wire_length_um,209703
drf_slice,bench_first_operand_cycles,6
drf_slice,bench_idle_from_ns,48.7
drf_slice,bench_idle_to_ns,1934.7
drf_slice,bench_steady_from_ns,1569.7
drf_slice,bench_steady_to_ns,4398.7
drf_slice,bench_throughput_pct,85.3
drf_slice,cell_area_um2,5355
drf_slice,core_area_um2,20677.7
drf_slice,die_area_um2,21303.8
drf_slice,excepted_endpoints,0
drf_slice,exceptions,2
drf_slice,hold_slack_ns,0.005055
drf_slice,period_ns,0.943
drf_slice,power_mw,34.2738
drf_slice,setup_slack_ns,0.009272
drf_slice,synth_cells,29759
drf_slice,timed_endpoints,22584
drf_slice,wire_length_um,378296
drf_slice_eco,bench_first_operand_cycles,6
drf_slice_eco,bench_idle_from_ns,48.7
drf_slice_eco,bench_idle_to_ns,1934.7
drf_slice_eco,bench_steady_from_ns,1569.7
drf_slice_eco,bench_steady_to_ns,4398.7
drf_slice_eco,bench_throughput_pct,85.3
drf_slice_eco,cell_area_um2,5441.37
drf_slice_eco,core_area_um2,20677.7
drf_slice_eco,die_area_um2,21303.8
drf_slice_eco,excepted_endpoints,0
drf_slice_eco,exceptions,2
drf_slice_eco,hold_slack_ns,0.001651
drf_slice_eco,period_ns,0.943
drf_slice_eco,power_mw,34.4158
drf_slice_eco,setup_slack_ns,0.007246
drf_slice_eco,synth_cells,34390
drf_slice_eco,timed_endpoints,22584
drf_slice_eco,wire_length_um,378953
drf_top,bench_first_operand_cycles,6
drf_top,bench_idle_from_ns,48.7
drf_top,bench_idle_to_ns,1934.7
drf_top,bench_steady_from_ns,1569.7
drf_top,bench_steady_to_ns,4398.7
drf_top,bench_throughput_pct,85.3
drf_top,cell_area_um2,3385.3
drf_top,core_area_um2,147172
drf_top,die_area_um2,148999
drf_top,excepted_endpoints,308
drf_top,exceptions,15
drf_top,hold_slack_ns,0.004847
drf_top,max_delays_ns,15.943
drf_top,period_ns,0.943
drf_top,power_mw,161.53
drf_top,setup_slack_ns,0.019453
drf_top,synth_cells,12144
drf_top,timed_endpoints,22184
drf_top,wire_length_um,326112
drf_top_eco,bench_first_operand_cycles,6
drf_top_eco,bench_idle_from_ns,48.7
drf_top_eco,bench_idle_to_ns,1934.7
drf_top_eco,bench_steady_from_ns,1569.7
drf_top_eco,bench_steady_to_ns,4398.7
drf_top_eco,bench_throughput_pct,85.3
drf_top_eco,cell_area_um2,3487.1
drf_top_eco,core_area_um2,147172
drf_top_eco,die_area_um2,148999
drf_top_eco,excepted_endpoints,308
drf_top_eco,exceptions,15
drf_top_eco,hold_slack_ns,0.001793
drf_top_eco,max_delays_ns,15.943
drf_top_eco,period_ns,0.943
drf_top_eco,power_mw,162.307
drf_top_eco,setup_slack_ns,0.019528
drf_top_eco,synth_cells,22926
drf_top_eco,timed_endpoints,22184
drf_top_eco,wire_length_um,325917
