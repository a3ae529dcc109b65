name,figure,value
tmrx,bench_bit_latency_us,49.29
tmrx,bench_bit_rate_mbps,20
tmrx,cell_area_um2,706417
tmrx,core_area_um2,1.8195e+06
tmrx,die_area_um2,4.1209e+06
tmrx,excepted_endpoints,1484
tmrx,exceptions,29
tmrx,hold_slack_ns,0.052711
tmrx,max_delays_ns,8
tmrx,multicycles,8
tmrx,period_ns,8.695
tmrx,power_mw,46.9704
tmrx,setup_slack_ns,0.813363
tmrx,synth_cells,41511
tmrx,timed_endpoints,26859
tmrx,wire_length_um,1.72214e+06
tmrx_1_0,bench_bit_latency_us,49.26
tmrx_1_0,bench_bit_rate_mbps,20
tmrx_1_0,cell_area_um2,682826
tmrx_1_0,core_area_um2,1.8195e+06
tmrx_1_0,die_area_um2,4.1209e+06
tmrx_1_0,excepted_endpoints,1422
tmrx_1_0,exceptions,29
tmrx_1_0,hold_slack_ns,0.066386
tmrx_1_0,max_delays_ns,8
tmrx_1_0,multicycles,8
tmrx_1_0,period_ns,8.695
tmrx_1_0,power_mw,44.1903
tmrx_1_0,setup_slack_ns,0.835281
tmrx_1_0,synth_cells,40248
tmrx_1_0,timed_endpoints,26069
tmrx_1_0,wire_length_um,1.65627e+06
tmrx_eco,bench_bit_latency_us,49.32
tmrx_eco,bench_bit_rate_mbps,20
tmrx_eco,cell_area_um2,696733
tmrx_eco,core_area_um2,1.8195e+06
tmrx_eco,die_area_um2,4.1209e+06
tmrx_eco,excepted_endpoints,1488
tmrx_eco,exceptions,29
tmrx_eco,hold_slack_ns,0.065284
tmrx_eco,max_delays_ns,8
tmrx_eco,multicycles,8
tmrx_eco,period_ns,8.695
tmrx_eco,power_mw,44.7784
tmrx_eco,setup_slack_ns,0.37948
tmrx_eco,synth_cells,41383
tmrx_eco,timed_endpoints,26451
tmrx_eco,wire_length_um,1.70811e+06
