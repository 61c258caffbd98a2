name,figure,value
lsm,bench_lane_msps,9.14322
lsm,bench_latency_cycles,4766
lsm,cell_area_um2,1.75734e+06
lsm,core_area_um2,4.75558e+06
lsm,die_area_um2,4.83019e+06
lsm,excepted_endpoints,14022
lsm,exceptions,16
lsm,hold_slack_ns,0.05159
lsm,max_delays_ns,7.692
lsm,period_ns,7.692
lsm,power_mw,107.098
lsm,setup_slack_ns,0.340843
lsm,synth_cells,89148
lsm,timed_endpoints,72371
lsm,wire_length_um,6.12505e+06
