name,figure,value
spmv_cluster,bench_sustained_nz_per_cycle,7.11
spmv_cluster,cell_area_um2,8319.16
spmv_cluster,core_area_um2,85548.4
spmv_cluster,die_area_um2,85996.3
spmv_cluster,excepted_endpoints,16713
spmv_cluster,exceptions,13
spmv_cluster,hold_slack_ns,0.006489
spmv_cluster,max_delays_ns,11.111
spmv_cluster,period_ns,1.111
spmv_cluster,power_mw,146.994
spmv_cluster,setup_slack_ns,0.006673
spmv_cluster,synth_cells,52449
spmv_cluster,timed_endpoints,44695
spmv_cluster,wire_length_um,699360
spmv_lane,bench_sustained_nz_per_cycle,7.11
spmv_lane,cell_area_um2,3067.06
spmv_lane,core_area_um2,7275.54
spmv_lane,die_area_um2,7380.98
spmv_lane,excepted_endpoints,7294
spmv_lane,exceptions,11
spmv_lane,hold_slack_ns,0.005058
spmv_lane,max_delays_ns,13.333
spmv_lane,period_ns,1.111
spmv_lane,power_mw,16.5524
spmv_lane,setup_slack_ns,0.010511
spmv_lane,synth_cells,17904
spmv_lane,timed_endpoints,16971
spmv_lane,wire_length_um,113955
