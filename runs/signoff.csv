name,figure,value
afe,bench_cycles,3098
afe,bench_latency_cycles,9
afe,bench_req_per_kcycle,1000
afe,bench_rmw_per_kcycle,1000
afe,bench_rsp_per_kcycle,1000
afe,cell_area_um2,16557.4
afe,core_area_um2,34721.4
afe,die_area_um2,35869.1
afe,excepted_endpoints,442
afe,exceptions,17
afe,hold_slack_ns,0.005257
afe,max_delays_ns,11.25
afe,period_ns,1.25
afe,power_mw,75.9588
afe,setup_slack_ns,0.007
afe,synth_cells,92413
afe,timed_endpoints,112659
afe,wire_length_um,907802
