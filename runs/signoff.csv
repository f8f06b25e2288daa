name,figure,value
manacor_rfc,bench_cycles_per_block,16
manacor_rfc,bench_steady_end_ns,32021.7
manacor_rfc,bench_steady_start_ns,2014.4
manacor_rfc,cell_area_um2,2402.3
manacor_rfc,core_area_um2,136618
manacor_rfc,die_area_um2,138317
manacor_rfc,excepted_endpoints,880
manacor_rfc,exceptions,17
manacor_rfc,hold_slack_ns,0.009892
manacor_rfc,max_delays_ns,40.2216
manacor_rfc,period_ns,0.8888
manacor_rfc,power_mw,195.552
manacor_rfc,setup_slack_ns,0.00389
manacor_rfc,synth_cells,11507
manacor_rfc,timed_endpoints,26784
manacor_rfc,wire_length_um,294400
manacor_rfc_ctrl,bench_cycles_per_block,16
manacor_rfc_ctrl,bench_steady_end_ns,32021.7
manacor_rfc_ctrl,bench_steady_start_ns,2014.4
manacor_rfc_ctrl,cell_area_um2,2406.59
manacor_rfc_ctrl,core_area_um2,136618
manacor_rfc_ctrl,die_area_um2,138317
manacor_rfc_ctrl,excepted_endpoints,904
manacor_rfc_ctrl,exceptions,17
manacor_rfc_ctrl,hold_slack_ns,0.009845
manacor_rfc_ctrl,max_delays_ns,40.2216
manacor_rfc_ctrl,period_ns,0.8888
manacor_rfc_ctrl,power_mw,195.557
manacor_rfc_ctrl,setup_slack_ns,0.003778
manacor_rfc_ctrl,synth_cells,11543
manacor_rfc_ctrl,timed_endpoints,29165
manacor_rfc_ctrl,wire_length_um,294577
manacor_rfc_eco,bench_cycles_per_block,16
manacor_rfc_eco,bench_steady_end_ns,32021.7
manacor_rfc_eco,bench_steady_start_ns,2014.4
manacor_rfc_eco,cell_area_um2,2404.5
manacor_rfc_eco,core_area_um2,136618
manacor_rfc_eco,die_area_um2,138317
manacor_rfc_eco,excepted_endpoints,880
manacor_rfc_eco,exceptions,17
manacor_rfc_eco,hold_slack_ns,0.009789
manacor_rfc_eco,max_delays_ns,40.2216
manacor_rfc_eco,period_ns,0.8888
manacor_rfc_eco,power_mw,195.558
manacor_rfc_eco,setup_slack_ns,0.003894
manacor_rfc_eco,synth_cells,11200
manacor_rfc_eco,timed_endpoints,26816
manacor_rfc_eco,wire_length_um,294429
manacor_rfc_grid,bench_cycles_per_block,16
manacor_rfc_grid,bench_steady_end_ns,32021.7
manacor_rfc_grid,bench_steady_start_ns,2014.4
manacor_rfc_grid,cell_area_um2,2404.5
manacor_rfc_grid,core_area_um2,136618
manacor_rfc_grid,die_area_um2,138317
manacor_rfc_grid,excepted_endpoints,880
manacor_rfc_grid,exceptions,17
manacor_rfc_grid,hold_slack_ns,0.009918
manacor_rfc_grid,max_delays_ns,40.2216
manacor_rfc_grid,period_ns,0.8888
manacor_rfc_grid,power_mw,195.559
manacor_rfc_grid,setup_slack_ns,0.003792
manacor_rfc_grid,synth_cells,11200
manacor_rfc_grid,timed_endpoints,26816
manacor_rfc_grid,wire_length_um,294429
rfc_slice,bench_cycles_per_block,16
rfc_slice,bench_steady_end_ns,32021.7
rfc_slice,bench_steady_start_ns,2014.4
rfc_slice,cell_area_um2,4415.64
rfc_slice,core_area_um2,9983.51
rfc_slice,die_area_um2,10422
rfc_slice,excepted_endpoints,0
rfc_slice,exceptions,1
rfc_slice,hold_slack_ns,0.009089
rfc_slice,period_ns,0.8888
rfc_slice,power_mw,23.3279
rfc_slice,setup_slack_ns,0.023938
rfc_slice,synth_cells,27327
rfc_slice,timed_endpoints,51996
rfc_slice,wire_length_um,124492
