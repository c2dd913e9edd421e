name,figure,value
aeq_tile,bench_subcarrier_cycles,21.22
aeq_tile,cell_area_um2,2522.15
aeq_tile,core_area_um2,3557.99
aeq_tile,die_area_um2,3688.86
aeq_tile,excepted_endpoints,336
aeq_tile,exceptions,4
aeq_tile,hold_slack_ns,0.004956
aeq_tile,max_delays_ns,5.678
aeq_tile,period_ns,0.678
aeq_tile,power_mw,13.3773
aeq_tile,setup_slack_ns,0.019748
aeq_tile,synth_cells,13809
aeq_tile,timed_endpoints,11580
aeq_tile,wire_length_um,78060.8
aeq_top,bench_subcarrier_cycles,21.22
aeq_top,cell_area_um2,21506.7
aeq_top,core_area_um2,117099
aeq_top,die_area_um2,118598
aeq_top,excepted_endpoints,1012
aeq_top,exceptions,5
aeq_top,hold_slack_ns,0.009723
aeq_top,max_delays_ns,0.7
aeq_top,period_ns,0.678
aeq_top,power_mw,330.419
aeq_top,setup_slack_ns,0.016415
aeq_top,synth_cells,81164
aeq_top,timed_endpoints,136406
aeq_top,top_register_clock_power_mw,29.7242
aeq_top,wire_length_um,1.25134e+06
