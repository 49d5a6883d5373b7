name,figure,value
spmv_cluster,bench_activity_from_ns,901
spmv_cluster,bench_activity_to_ns,10609
spmv_cluster,bench_cycles,8692
spmv_cluster,bench_nnz_per_kcycle,7746
spmv_cluster,cell_area_um2,14832.3
spmv_cluster,core_area_um2,95172.2
spmv_cluster,die_area_um2,155886
spmv_cluster,excepted_endpoints,8
spmv_cluster,exceptions,4
spmv_cluster,hold_slack_ns,0.007508
spmv_cluster,max_delays_ns,11.176
spmv_cluster,period_ns,1.176
spmv_cluster,power_mw,220.046
spmv_cluster,setup_slack_ns,0.041678
spmv_cluster,synth_cells,61819
spmv_cluster,timed_endpoints,69306
spmv_cluster,wire_length_um,1.13207e+06
spmv_tile,bench_activity_from_ns,901
spmv_tile,bench_activity_to_ns,10609
spmv_tile,bench_cycles,8692
spmv_tile,bench_nnz_per_kcycle,7746
spmv_tile,cell_area_um2,4969.87
spmv_tile,core_area_um2,6606.96
spmv_tile,die_area_um2,6788.56
spmv_tile,excepted_endpoints,0
spmv_tile,exceptions,2
spmv_tile,hold_slack_ns,0.009625
spmv_tile,period_ns,1.176
spmv_tile,power_mw,7.55921
spmv_tile,setup_slack_ns,0.038571
spmv_tile,synth_cells,24338
spmv_tile,timed_endpoints,29080
spmv_tile,wire_length_um,177713
