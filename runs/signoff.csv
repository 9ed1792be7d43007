name,figure,value
afe,bench_cycles,3098
afe,bench_latency_cycles,9
afe,bench_req_per_kcycle,1000
afe,bench_rmw_per_kcycle,1000
afe,bench_rsp_per_kcycle,1000
afe,cell_area_um2,15135
afe,core_area_um2,34721.4
afe,die_area_um2,35869.1
afe,excepted_endpoints,442
afe,exceptions,17
afe,hold_slack_ns,0.005739
afe,max_delays_ns,11.25
afe,period_ns,1.25
afe,power_mw,72.3316
afe,setup_slack_ns,0.003638
afe,synth_cells,85414
afe,timed_endpoints,102539
afe,wire_length_um,835526
