name,figure,value
lsu_tile,bench_requests_per_kcycle,1000
lsu_tile,cell_area_um2,4282.67
lsu_tile,core_area_um2,7446.73
lsu_tile,die_area_um2,7645.9
lsu_tile,excepted_endpoints,420
lsu_tile,exceptions,10
lsu_tile,hold_slack_ns,0.013825
lsu_tile,max_delays_ns,1.25
lsu_tile,period_ns,1.25
lsu_tile,power_mw,8.57723
lsu_tile,setup_slack_ns,0.020748
lsu_tile,synth_cells,22452
lsu_tile,timed_endpoints,23724
lsu_tile,wire_length_um,165414
