name,figure,value
spmv_cluster,bench_activity_from_ns,901
spmv_cluster,bench_activity_to_ns,10656
spmv_cluster,bench_cycles,8732
spmv_cluster,bench_nnz_per_kcycle,7708
spmv_cluster,cell_area_um2,14603.3
spmv_cluster,core_area_um2,95293.6
spmv_cluster,die_area_um2,155886
spmv_cluster,excepted_endpoints,8
spmv_cluster,exceptions,4
spmv_cluster,hold_slack_ns,0.010208
spmv_cluster,max_delays_ns,11.176
spmv_cluster,period_ns,1.176
spmv_cluster,power_mw,219.103
spmv_cluster,setup_slack_ns,0.026997
spmv_cluster,synth_cells,61449
spmv_cluster,timed_endpoints,67878
spmv_cluster,wire_length_um,1.15675e+06
spmv_tile,bench_activity_from_ns,901
spmv_tile,bench_activity_to_ns,10656
spmv_tile,bench_cycles,8732
spmv_tile,bench_nnz_per_kcycle,7708
spmv_tile,cell_area_um2,4637.2
spmv_tile,core_area_um2,6606.96
spmv_tile,die_area_um2,6788.56
spmv_tile,excepted_endpoints,0
spmv_tile,exceptions,2
spmv_tile,hold_slack_ns,0.008336
spmv_tile,period_ns,1.176
spmv_tile,power_mw,7.45323
spmv_tile,setup_slack_ns,0.057059
spmv_tile,synth_cells,22657
spmv_tile,timed_endpoints,28020
spmv_tile,wire_length_um,172609
