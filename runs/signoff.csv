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
