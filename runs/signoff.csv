name,figure,value
afe,bench_cycles,3098
afe,bench_latency_cycles,9
afe,bench_repeat_req_per_kcycle,1000
afe,bench_repeat_rmw_per_kcycle,996
afe,bench_repeat_rsp_per_kcycle,999
afe,bench_req_per_kcycle,1000
afe,bench_rmw_per_kcycle,1000
afe,bench_rsp_per_kcycle,1000
afe,cell_area_um2,16933.2
afe,core_area_um2,34721.4
afe,die_area_um2,35869.1
afe,excepted_endpoints,442
afe,exceptions,17
afe,hold_slack_ns,0.008393
afe,max_delays_ns,11.25
afe,period_ns,1.25
afe,power_mw,76.3008
afe,setup_slack_ns,0.004962
afe,synth_cells,92650
afe,timed_endpoints,112659
afe,wire_length_um,931266
