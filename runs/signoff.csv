name,figure,value
bargello_fab,bench_cycles,12334
bargello_fab,bench_ingress_stall_cycles,0
bargello_fab,bench_r1_stall_cycles,0
bargello_fab,bench_r4_wait_cycles_timeout0,805
bargello_fab,bench_r4_wait_cycles_timeout1,1029
bargello_fab,bench_r4_wait_cycles_timeout255,2940
bargello_fab,bench_ready_rise_edges,7
bargello_fab,bench_stripe_last_cell_cycles,56
bargello_fab,bench_stripe_latency_cycles,44
bargello_fab,bench_throughput_gbps,716.8
bargello_fab,cell_area_um2,4742.23
bargello_fab,core_area_um2,64570
bargello_fab,die_area_um2,65673
bargello_fab,excepted_endpoints,36
bargello_fab,exceptions,9
bargello_fab,hold_slack_ns,0.004569
bargello_fab,max_delays_ns,6
bargello_fab,period_ns,1
bargello_fab,power_mw,367.681
bargello_fab,setup_slack_ns,0.019521
bargello_fab,synth_cells,27991
bargello_fab,timed_endpoints,20532
bargello_fab,wire_length_um,595445
bargello_tile,bench_cycles,12334
bargello_tile,bench_ingress_stall_cycles,0
bargello_tile,bench_r1_stall_cycles,0
bargello_tile,bench_r4_wait_cycles_timeout0,805
bargello_tile,bench_r4_wait_cycles_timeout1,1029
bargello_tile,bench_r4_wait_cycles_timeout255,2940
bargello_tile,bench_ready_rise_edges,7
bargello_tile,bench_stripe_last_cell_cycles,56
bargello_tile,bench_stripe_latency_cycles,44
bargello_tile,bench_throughput_gbps,716.8
bargello_tile,cell_area_um2,4460.34
bargello_tile,core_area_um2,10683.3
bargello_tile,die_area_um2,11137.3
bargello_tile,excepted_endpoints,0
bargello_tile,exceptions,4
bargello_tile,hold_slack_ns,0.007846
bargello_tile,period_ns,1
bargello_tile,power_mw,79.4356
bargello_tile,setup_slack_ns,0.030085
bargello_tile,synth_cells,26125
bargello_tile,timed_endpoints,22948
bargello_tile,wire_length_um,213703
