name,figure,value
lsm,bench_lane_msps,9.14322
lsm,bench_latency_cycles,5837
lsm,cell_area_um2,2.74606e+06
lsm,core_area_um2,8.21011e+06
lsm,die_area_um2,8.30804e+06
lsm,excepted_endpoints,21336
lsm,exceptions,16
lsm,hold_slack_ns,0.107059
lsm,max_delays_ns,7.692
lsm,period_ns,7.692
lsm,power_mw,145.045
lsm,setup_slack_ns,0.186168
lsm,synth_cells,138271
lsm,timed_endpoints,111830
lsm,wire_length_um,8.73542e+06
