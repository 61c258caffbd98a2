name,figure,value
lsm,bench_lane_msps,9.14322
lsm,bench_latency_cycles,4766
lsm,cell_area_um2,1.74752e+06
lsm,core_area_um2,4.75558e+06
lsm,die_area_um2,4.83019e+06
lsm,excepted_endpoints,14010
lsm,exceptions,16
lsm,hold_slack_ns,0.088785
lsm,max_delays_ns,7.692
lsm,period_ns,7.692
lsm,power_mw,104.898
lsm,setup_slack_ns,0.704548
lsm,synth_cells,89284
lsm,timed_endpoints,72370
lsm,wire_length_um,5.819e+06
