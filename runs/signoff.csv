name,figure,value
lsu_tile,bench_requests_per_kcycle,1000
lsu_tile,cell_area_um2,4275.67
lsu_tile,core_area_um2,7446.73
lsu_tile,die_area_um2,7645.9
lsu_tile,excepted_endpoints,420
lsu_tile,exceptions,10
lsu_tile,hold_slack_ns,0.002242
lsu_tile,max_delays_ns,1.25
lsu_tile,period_ns,1.25
lsu_tile,power_mw,8.55546
lsu_tile,setup_slack_ns,0.022873
lsu_tile,synth_cells,22452
lsu_tile,timed_endpoints,23724
lsu_tile,wire_length_um,164742
lsu_top,bench_array_requests_per_kcycle,3213
lsu_top,bench_bank_requests_per_kcycle,4000
lsu_top,bench_cycles,5916
lsu_top,bench_request_latency,4
lsu_top,bench_response_latency,4
lsu_top,bench_tile_requests_per_kcycle,1000
lsu_top,cell_area_um2,4359.11
lsu_top,core_area_um2,89020
lsu_top,die_area_um2,89844.8
lsu_top,excepted_endpoints,4002
lsu_top,exceptions,11
lsu_top,hold_slack_ns,0.008869
lsu_top,max_delays_ns,1.25
lsu_top,period_ns,1.25
lsu_top,power_mw,79.1125
lsu_top,setup_slack_ns,0.008053
lsu_top,synth_cells,21085
lsu_top,timed_endpoints,34429
lsu_top,wire_length_um,451855
