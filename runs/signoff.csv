name,figure,value
lsm,bench_lane_msps,9.14322
lsm,bench_latency_cycles,5837
lsm,cell_area_um2,2.747e+06
lsm,core_area_um2,8.21011e+06
lsm,die_area_um2,8.30804e+06
lsm,excepted_endpoints,21328
lsm,exceptions,16
lsm,hold_slack_ns,0.110947
lsm,max_delays_ns,7.692
lsm,period_ns,7.692
lsm,power_mw,143.915
lsm,setup_slack_ns,0.432146
lsm,synth_cells,137700
lsm,timed_endpoints,111806
lsm,wire_length_um,8.80374e+06
