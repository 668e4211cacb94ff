name,figure,value
ofp_flow,bench_latency_cycles,29
ofp_flow,bench_latency_jump_cycles,32
ofp_flow,bench_mevents_per_s,100
ofp_flow,cell_area_um2,398430
ofp_flow,core_area_um2,1.90619e+06
ofp_flow,die_area_um2,1.92081e+06
ofp_flow,excepted_endpoints,0
ofp_flow,exceptions,4
ofp_flow,hold_slack_ns,0.109572
ofp_flow,period_ns,10
ofp_flow,power_mw,28.9049
ofp_flow,setup_slack_ns,1.27878
ofp_flow,synth_cells,24098
ofp_flow,timed_endpoints,13186
ofp_flow,wire_length_um,1.31676e+06
ofp_top,bench_latency_cycles,29
ofp_top,bench_latency_jump_cycles,32
ofp_top,bench_mevents_per_s,100
ofp_top,cell_area_um2,758172
ofp_top,core_area_um2,2.00666e+06
ofp_top,die_area_um2,1.25994e+07
ofp_top,excepted_endpoints,1882
ofp_top,exceptions,11
ofp_top,hold_slack_ns,0.119813
ofp_top,max_delays_ns,10
ofp_top,period_ns,10
ofp_top,power_mw,156.946
ofp_top,setup_slack_ns,1.09858
ofp_top,synth_cells,35276
ofp_top,timed_endpoints,46422
ofp_top,wire_length_um,2.5755e+06
