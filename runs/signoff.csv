name,figure,value
cnoc_tile,bench_congestion_react_cycles,2
cnoc_tile,bench_cycles,4389
cnoc_tile,bench_router_gbps,864
cnoc_tile,bench_workload_end_ns,3217.6
cnoc_tile,bench_workload_start_ns,254.8
cnoc_tile,cell_area_um2,7402.91
cnoc_tile,core_area_um2,10077.3
cnoc_tile,die_area_um2,10526.8
cnoc_tile,excepted_endpoints,0
cnoc_tile,exceptions,4
cnoc_tile,hold_slack_ns,0.009377
cnoc_tile,period_ns,0.7407
cnoc_tile,power_mw,25.1979
cnoc_tile,setup_slack_ns,0.027414
cnoc_tile,synth_cells,27279
cnoc_tile,timed_endpoints,52177
cnoc_tile,wire_length_um,291846
