name,figure,value
rxs512_slice,bench_latency,6
rxs512_slice,bench_mpps,850.3
rxs512_slice,cell_area_um2,5458.17
rxs512_slice,core_area_um2,27830.5
rxs512_slice,die_area_um2,28496.8
rxs512_slice,excepted_endpoints,2
rxs512_slice,exceptions,6
rxs512_slice,hold_slack_ns,0.001727
rxs512_slice,period_ns,1.176
rxs512_slice,power_mw,43.9898
rxs512_slice,setup_slack_ns,0.021179
rxs512_slice,synth_cells,29937
rxs512_slice,timed_endpoints,27188
rxs512_slice,wire_length_um,602632
rxs512_top,bench_latency,6
rxs512_top,bench_mpps,850.3
rxs512_top,cell_area_um2,7184.24
rxs512_top,core_area_um2,342355
rxs512_top,die_area_um2,355298
rxs512_top,excepted_endpoints,6853
rxs512_top,exceptions,16
rxs512_top,hold_slack_ns,0.011888
rxs512_top,max_delays_ns,232.89
rxs512_top,multicycles,3
rxs512_top,period_ns,1.176
rxs512_top,power_mw,389.384
rxs512_top,setup_slack_ns,0.022732
rxs512_top,synth_cells,16159
rxs512_top,timed_endpoints,36063
rxs512_top,wire_length_um,2.78751e+06
rxs_slice,bench_latency,6
rxs_slice,bench_mpps,850.3
rxs_slice,cell_area_um2,4920.92
rxs_slice,core_area_um2,27046.2
rxs_slice,die_area_um2,27703.2
rxs_slice,excepted_endpoints,2
rxs_slice,exceptions,6
rxs_slice,hold_slack_ns,0.008007
rxs_slice,period_ns,1.176
rxs_slice,power_mw,43.3646
rxs_slice,setup_slack_ns,0.035102
rxs_slice,synth_cells,26837
rxs_slice,timed_endpoints,24868
rxs_slice,wire_length_um,554059
rxs_top,bench_latency,6
rxs_top,bench_mpps,850.3
rxs_top,cell_area_um2,7426.51
rxs_top,core_area_um2,334539
rxs_top,die_area_um2,347321
rxs_top,excepted_endpoints,6339
rxs_top,exceptions,16
rxs_top,hold_slack_ns,0.010394
rxs_top,max_delays_ns,232.89
rxs_top,multicycles,3
rxs_top,period_ns,1.176
rxs_top,power_mw,386.065
rxs_top,setup_slack_ns,0.000719
rxs_top,synth_cells,15568
rxs_top,timed_endpoints,35294
rxs_top,wire_length_um,2.68981e+06
