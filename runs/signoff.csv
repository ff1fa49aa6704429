name,figure,value
unst_bpu,bench_bist_end_ns,2933
unst_bpu,bench_bist_start_ns,893
unst_bpu,bench_fetch_rate_pct,100
unst_bpu,bench_redirect_restart_max,3
unst_bpu,bench_response_latency_max,4
unst_bpu,bench_update_rate_pct,100
unst_bpu,bench_workload_end_ns,5607
unst_bpu,bench_workload_start_ns,2079
unst_bpu,cell_area_um2,3741.34
unst_bpu,core_area_um2,16059.9
unst_bpu,die_area_um2,16627.2
unst_bpu,excepted_endpoints,8234
unst_bpu,exceptions,55
unst_bpu,hold_slack_ns,0.013765
unst_bpu,max_delays_ns,31.176
unst_bpu,period_ns,1.176
unst_bpu,power_mw,36.8076
unst_bpu,setup_slack_ns,0.109826
unst_bpu,synth_cells,22607
unst_bpu,timed_endpoints,33233
unst_bpu,wire_length_um,263321
unst_bpu_1_2,bench_bist_end_ns,2933
unst_bpu_1_2,bench_bist_start_ns,893
unst_bpu_1_2,bench_fetch_rate_pct,100
unst_bpu_1_2,bench_redirect_restart_max,3
unst_bpu_1_2,bench_response_latency_max,4
unst_bpu_1_2,bench_update_rate_pct,100
unst_bpu_1_2,bench_workload_end_ns,5607
unst_bpu_1_2,bench_workload_start_ns,2079
unst_bpu_1_2,cell_area_um2,3741.34
unst_bpu_1_2,core_area_um2,16059.9
unst_bpu_1_2,die_area_um2,16627.2
unst_bpu_1_2,excepted_endpoints,8246
unst_bpu_1_2,exceptions,55
unst_bpu_1_2,hold_slack_ns,0.013757
unst_bpu_1_2,max_delays_ns,31.176
unst_bpu_1_2,period_ns,1.176
unst_bpu_1_2,power_mw,36.8099
unst_bpu_1_2,setup_slack_ns,0.109983
unst_bpu_1_2,synth_cells,22656
unst_bpu_1_2,timed_endpoints,33239
unst_bpu_1_2,wire_length_um,264260
unst_bpu_1g,bench_bist_end_ns,2913
unst_bpu_1g,bench_bist_start_ns,873
unst_bpu_1g,bench_fetch_rate_pct,100
unst_bpu_1g,bench_redirect_restart_max,3
unst_bpu_1g,bench_response_latency_max,4
unst_bpu_1g,bench_update_rate_pct,100
unst_bpu_1g,bench_workload_end_ns,4762
unst_bpu_1g,bench_workload_start_ns,1762
unst_bpu_1g,cell_area_um2,3842.03
unst_bpu_1g,core_area_um2,16059.9
unst_bpu_1g,die_area_um2,16627.2
unst_bpu_1g,excepted_endpoints,8418
unst_bpu_1g,exceptions,55
unst_bpu_1g,hold_slack_ns,0.013745
unst_bpu_1g,max_delays_ns,31
unst_bpu_1g,period_ns,1
unst_bpu_1g,power_mw,40.9151
unst_bpu_1g,setup_slack_ns,0.029423
unst_bpu_1g,synth_cells,23226
unst_bpu_1g,timed_endpoints,33605
unst_bpu_1g,wire_length_um,278764
unst_bpu_t8,bench_bist_end_ns,2753
unst_bpu_t8,bench_bist_start_ns,873
unst_bpu_t8,bench_fetch_rate_pct,100
unst_bpu_t8,bench_redirect_restart_max,3
unst_bpu_t8,bench_response_latency_max,4
unst_bpu_t8,bench_update_rate_pct,100
unst_bpu_t8,bench_workload_end_ns,4762
unst_bpu_t8,bench_workload_start_ns,1762
unst_bpu_t8,cell_area_um2,3502.74
unst_bpu_t8,core_area_um2,14544.7
unst_bpu_t8,die_area_um2,15084.8
unst_bpu_t8,excepted_endpoints,8194
unst_bpu_t8,exceptions,55
unst_bpu_t8,hold_slack_ns,0.013925
unst_bpu_t8,max_delays_ns,31
unst_bpu_t8,period_ns,1
unst_bpu_t8,power_mw,35.5936
unst_bpu_t8,setup_slack_ns,0.034395
unst_bpu_t8,synth_cells,21065
unst_bpu_t8,timed_endpoints,30931
unst_bpu_t8,wire_length_um,244944
