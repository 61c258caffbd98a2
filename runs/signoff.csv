name,figure,value
lsm,bench_lane_msps,9.14322
lsm,bench_latency_cycles,4766
lsm,cell_area_um2,1.45358e+06
lsm,core_area_um2,4.28836e+06
lsm,die_area_um2,4.35922e+06
lsm,excepted_endpoints,12320
lsm,exceptions,16
lsm,hold_slack_ns,0.109879
lsm,max_delays_ns,7.692
lsm,period_ns,7.692
lsm,power_mw,74.6025
lsm,setup_slack_ns,0.398215
lsm,synth_cells,75138
lsm,timed_endpoints,60660
lsm,wire_length_um,4.90773e+06
