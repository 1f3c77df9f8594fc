name,figure,value
rxs_slice,bench_latency,6
rxs_slice,bench_mpps,850.3
rxs_slice,cell_area_um2,4882.97
rxs_slice,core_area_um2,27046.2
rxs_slice,die_area_um2,27703.2
rxs_slice,excepted_endpoints,2
rxs_slice,exceptions,6
rxs_slice,hold_slack_ns,0.010851
rxs_slice,period_ns,1.176
rxs_slice,power_mw,43.4382
rxs_slice,setup_slack_ns,0.034429
rxs_slice,synth_cells,28286
rxs_slice,timed_endpoints,24868
rxs_slice,wire_length_um,501002
rxs_top,bench_latency,6
rxs_top,bench_mpps,850.3
rxs_top,cell_area_um2,6180.36
rxs_top,core_area_um2,334539
rxs_top,die_area_um2,347321
rxs_top,excepted_endpoints,5187
rxs_top,exceptions,15
rxs_top,hold_slack_ns,0.011067
rxs_top,max_delays_ns,232.89
rxs_top,multicycles,3
rxs_top,period_ns,1.176
rxs_top,power_mw,383.212
rxs_top,setup_slack_ns,0.004533
rxs_top,synth_cells,15568
rxs_top,timed_endpoints,36445
rxs_top,wire_length_um,2.41712e+06
