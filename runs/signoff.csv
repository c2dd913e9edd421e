name,figure,value
aeq_tile,bench_subcarrier_cycles,32
aeq_tile,cell_area_um2,1842.34
aeq_tile,core_area_um2,2547.42
aeq_tile,die_area_um2,2658.23
aeq_tile,excepted_endpoints,336
aeq_tile,exceptions,4
aeq_tile,hold_slack_ns,0.007742
aeq_tile,max_delays_ns,5.678
aeq_tile,period_ns,0.678
aeq_tile,power_mw,9.57811
aeq_tile,setup_slack_ns,0.02836
aeq_tile,synth_cells,9933
aeq_tile,timed_endpoints,8854
aeq_tile,wire_length_um,51742.1
aeq_top,bench_subcarrier_cycles,32
aeq_top,cell_area_um2,18672.4
aeq_top,core_area_um2,96081.5
aeq_top,die_area_um2,97442.9
aeq_top,excepted_endpoints,16
aeq_top,exceptions,4
aeq_top,hold_slack_ns,0.00726
aeq_top,max_delays_ns,0.3
aeq_top,period_ns,0.678
aeq_top,power_mw,311.359
aeq_top,setup_slack_ns,0.005478
aeq_top,synth_cells,90700
aeq_top,timed_endpoints,103056
aeq_top,wire_length_um,969419
