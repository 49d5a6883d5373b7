name,figure,value
spmv_cluster,bench_activity_from_ns,903
spmv_cluster,bench_activity_to_ns,10314
spmv_cluster,bench_cycles,8441
spmv_cluster,bench_nnz_per_kcycle,7990
spmv_cluster,cell_area_um2,11808.7
spmv_cluster,core_area_um2,90437.8
spmv_cluster,die_area_um2,151129
spmv_cluster,excepted_endpoints,8
spmv_cluster,exceptions,6
spmv_cluster,hold_slack_ns,0.007769
spmv_cluster,max_delays_ns,11.176
spmv_cluster,period_ns,1.176
spmv_cluster,power_mw,215.221
spmv_cluster,setup_slack_ns,0.036664
spmv_cluster,synth_cells,41437
spmv_cluster,timed_endpoints,58969
spmv_cluster,wire_length_um,993823
spmv_cluster_irq,bench_activity_from_ns,903
spmv_cluster_irq,bench_activity_to_ns,10605
spmv_cluster_irq,bench_cycles,8688
spmv_cluster_irq,bench_nnz_per_kcycle,7751
spmv_cluster_irq,cell_area_um2,11408.6
spmv_cluster_irq,core_area_um2,90437.8
spmv_cluster_irq,die_area_um2,151129
spmv_cluster_irq,excepted_endpoints,8
spmv_cluster_irq,exceptions,6
spmv_cluster_irq,hold_slack_ns,0.004094
spmv_cluster_irq,max_delays_ns,11.176
spmv_cluster_irq,period_ns,1.176
spmv_cluster_irq,power_mw,213.907
spmv_cluster_irq,setup_slack_ns,0.041638
spmv_cluster_irq,synth_cells,40618
spmv_cluster_irq,timed_endpoints,58333
spmv_cluster_irq,wire_length_um,977925
spmv_tile,bench_activity_from_ns,903
spmv_tile,bench_activity_to_ns,10314
spmv_tile,bench_cycles,8441
spmv_tile,bench_nnz_per_kcycle,7990
spmv_tile,cell_area_um2,5719.88
spmv_tile,core_area_um2,6606.96
spmv_tile,die_area_um2,6788.56
spmv_tile,excepted_endpoints,0
spmv_tile,exceptions,4
spmv_tile,hold_slack_ns,0.007374
spmv_tile,period_ns,1.176
spmv_tile,power_mw,7.35084
spmv_tile,setup_slack_ns,0.034737
spmv_tile,synth_cells,27791
spmv_tile,timed_endpoints,33317
spmv_tile,wire_length_um,222130
