name,figure,value
cnoc_fabric,bench_cycles,12867
cnoc_fabric,bench_hop_latency_cycles,6
cnoc_fabric,bench_inject_rate_min,0.5928
cnoc_fabric,bench_inject_rate_r0,0.5951
cnoc_fabric,bench_inject_rate_r1,0.6216
cnoc_fabric,bench_inject_rate_r2,0.6262
cnoc_fabric,bench_inject_rate_r3,0.6003
cnoc_fabric,bench_inject_rate_r4,0.6312
cnoc_fabric,bench_inject_rate_r5,0.6168
cnoc_fabric,bench_inject_rate_r6,0.5978
cnoc_fabric,bench_inject_rate_r7,0.5928
cnoc_fabric,bench_r2_flits_r0,1980
cnoc_fabric,bench_r2_flits_r1,1952
cnoc_fabric,bench_r2_flits_r2,1860
cnoc_fabric,bench_r2_flits_r3,1864
cnoc_fabric,bench_virus_from_ns,518
cnoc_fabric,bench_virus_to_ns,9398
cnoc_fabric,cell_area_um2,6393.46
cnoc_fabric,core_area_um2,137935
cnoc_fabric,die_area_um2,138738
cnoc_fabric,excepted_endpoints,616
cnoc_fabric,exceptions,20
cnoc_fabric,hold_slack_ns,0.001015
cnoc_fabric,max_delays_ns,10.7407
cnoc_fabric,period_ns,0.7407
cnoc_fabric,power_mw,244.452
cnoc_fabric,setup_slack_ns,0.069296
cnoc_fabric,synth_cells,26886
cnoc_fabric,timed_endpoints,46629
cnoc_fabric,wire_length_um,1.00594e+06
cnoc_tile,bench_congestion_react_cycles,2
cnoc_tile,bench_cycles,4389
cnoc_tile,bench_router_gbps,864
cnoc_tile,bench_stream_rate_loop6,0.8
cnoc_tile,bench_stream_rate_loop8,0.615
cnoc_tile,bench_workload_end_ns,3217.6
cnoc_tile,bench_workload_start_ns,254.8
cnoc_tile,cell_area_um2,7418.61
cnoc_tile,core_area_um2,10088.2
cnoc_tile,die_area_um2,10526.8
cnoc_tile,excepted_endpoints,0
cnoc_tile,exceptions,4
cnoc_tile,hold_slack_ns,0.007146
cnoc_tile,period_ns,0.7407
cnoc_tile,power_mw,25.0656
cnoc_tile,setup_slack_ns,0.031968
cnoc_tile,synth_cells,27313
cnoc_tile,timed_endpoints,52177
cnoc_tile,wire_length_um,294644
