name,figure,value
rxs512_slice,bench_latency,6
rxs512_slice,bench_mpps,850.3
rxs512_slice,cell_area_um2,5512.44
rxs512_slice,core_area_um2,27830.5
rxs512_slice,die_area_um2,28496.8
rxs512_slice,excepted_endpoints,2
rxs512_slice,exceptions,6
rxs512_slice,hold_slack_ns,0.010891
rxs512_slice,period_ns,1.176
rxs512_slice,power_mw,44.2035
rxs512_slice,setup_slack_ns,0.029199
rxs512_slice,synth_cells,29948
rxs512_slice,timed_endpoints,27188
rxs512_slice,wire_length_um,620785
rxs512_top,bench_latency,6
rxs512_top,bench_mpps,850.3
rxs512_top,cell_area_um2,6887.8
rxs512_top,core_area_um2,342355
rxs512_top,die_area_um2,355298
rxs512_top,excepted_endpoints,6829
rxs512_top,exceptions,14
rxs512_top,hold_slack_ns,0.003441
rxs512_top,max_delays_ns,232.89
rxs512_top,period_ns,1.176
rxs512_top,power_mw,389.384
rxs512_top,setup_slack_ns,0.004748
rxs512_top,synth_cells,15882
rxs512_top,timed_endpoints,36063
rxs512_top,wire_length_um,2.79275e+06
rxs_slice,bench_latency,6
rxs_slice,bench_mpps,850.3
rxs_slice,cell_area_um2,4975.4
rxs_slice,core_area_um2,27046.2
rxs_slice,die_area_um2,27703.2
rxs_slice,excepted_endpoints,2
rxs_slice,exceptions,6
rxs_slice,hold_slack_ns,0.01411
rxs_slice,period_ns,1.176
rxs_slice,power_mw,43.604
rxs_slice,setup_slack_ns,0.026038
rxs_slice,synth_cells,26838
rxs_slice,timed_endpoints,25148
rxs_slice,wire_length_um,580999
rxs_top,bench_latency,6
rxs_top,bench_mpps,850.3
rxs_top,cell_area_um2,7090.91
rxs_top,core_area_um2,334539
rxs_top,die_area_um2,347321
rxs_top,excepted_endpoints,6317
rxs_top,exceptions,14
rxs_top,hold_slack_ns,0.008101
rxs_top,max_delays_ns,232.89
rxs_top,period_ns,1.176
rxs_top,power_mw,386.065
rxs_top,setup_slack_ns,0.009602
rxs_top,synth_cells,15485
rxs_top,timed_endpoints,35294
rxs_top,wire_length_um,2.66064e+06
