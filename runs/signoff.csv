name,figure,value
aeq_tile,bench_subcarrier_cycles,32
aeq_tile,cell_area_um2,1820.98
aeq_tile,core_area_um2,2547.42
aeq_tile,die_area_um2,2658.23
aeq_tile,excepted_endpoints,336
aeq_tile,exceptions,4
aeq_tile,hold_slack_ns,0.007943
aeq_tile,max_delays_ns,5.678
aeq_tile,period_ns,0.678
aeq_tile,power_mw,9.29074
aeq_tile,setup_slack_ns,0.020076
aeq_tile,synth_cells,9933
aeq_tile,timed_endpoints,8854
aeq_tile,wire_length_um,52065.5
aeq_top,bench_subcarrier_cycles,32
aeq_top,cell_area_um2,16086.6
aeq_top,core_area_um2,96081.5
aeq_top,die_area_um2,97442.9
aeq_top,excepted_endpoints,1008
aeq_top,exceptions,5
aeq_top,hold_slack_ns,0.007693
aeq_top,max_delays_ns,0.7
aeq_top,period_ns,0.678
aeq_top,power_mw,263.996
aeq_top,setup_slack_ns,0.0358
aeq_top,synth_cells,62888
aeq_top,timed_endpoints,103412
aeq_top,top_register_clock_power_mw,21.9711
aeq_top,wire_length_um,959331
