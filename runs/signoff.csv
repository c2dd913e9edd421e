name,figure,value
aeq_tile,bench_subcarrier_cycles,32
aeq_tile,cell_area_um2,1861.31
aeq_tile,core_area_um2,2547.42
aeq_tile,die_area_um2,2658.23
aeq_tile,excepted_endpoints,336
aeq_tile,exceptions,4
aeq_tile,hold_slack_ns,0.003283
aeq_tile,max_delays_ns,5.678
aeq_tile,period_ns,0.678
aeq_tile,power_mw,9.55383
aeq_tile,setup_slack_ns,0.030444
aeq_tile,synth_cells,9970
aeq_tile,timed_endpoints,8854
aeq_tile,wire_length_um,51048.5
