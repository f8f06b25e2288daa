name,figure,value
rfc_slice,bench_cycles_per_block,16
rfc_slice,bench_steady_end_ns,31112.4
rfc_slice,bench_steady_start_ns,2014.4
rfc_slice,cell_area_um2,4610.34
rfc_slice,core_area_um2,9516.25
rfc_slice,die_area_um2,9944.43
rfc_slice,excepted_endpoints,0
rfc_slice,exceptions,2
rfc_slice,hold_slack_ns,0.009705
rfc_slice,period_ns,0.8888
rfc_slice,power_mw,23.3078
rfc_slice,setup_slack_ns,0.017119
rfc_slice,synth_cells,27246
rfc_slice,timed_endpoints,46296
rfc_slice,wire_length_um,121931
