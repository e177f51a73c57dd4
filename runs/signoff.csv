name,figure,value
spmv_engine,bench_cycles,9339
spmv_engine,bench_first_product_cycles,5
spmv_engine,bench_lane_rate,1
spmv_engine,bench_lane_rate_new_rows,1
spmv_engine,bench_nf_rate,1
spmv_engine,cell_area_um2,5082.89
spmv_engine,core_area_um2,160117
spmv_engine,die_area_um2,160117
spmv_engine,excepted_endpoints,597
spmv_engine,exceptions,5
spmv_engine,hold_slack_ns,0.004534
spmv_engine,max_delays_ns,0.943
spmv_engine,period_ns,0.943
spmv_engine,power_mw,556.49
spmv_engine,setup_slack_ns,0.007952
spmv_engine,synth_cells,29959
spmv_engine,timed_endpoints,36810
spmv_engine,wire_length_um,400156
spmv_slice,bench_cycles,9339
spmv_slice,bench_first_product_cycles,5
spmv_slice,bench_lane_rate,1
spmv_slice,bench_lane_rate_new_rows,1
spmv_slice,bench_nf_rate,1
spmv_slice,cell_area_um2,5873.44
spmv_slice,core_area_um2,16652.8
spmv_slice,die_area_um2,16724.3
spmv_slice,excepted_endpoints,0
spmv_slice,exceptions,2
spmv_slice,hold_slack_ns,0.014919
spmv_slice,period_ns,0.943
spmv_slice,power_mw,67.6887
spmv_slice,setup_slack_ns,0.053406
spmv_slice,synth_cells,37549
spmv_slice,timed_endpoints,31831
spmv_slice,wire_length_um,268130
