name,figure,value
gcal,bench_channel_overhead_cycles,164
gcal,bench_iteration_cycles,1052
gcal,cell_area_um2,14706.1
gcal,core_area_um2,56770.4
gcal,die_area_um2,57868
gcal,excepted_endpoints,380
gcal,exceptions,24
gcal,hold_slack_ns,0.008333
gcal,max_delays_ns,0.7407
gcal,period_ns,0.7407
gcal,power_mw,208.299
gcal,setup_slack_ns,0.038205
gcal,solve_128_cycles,134820
gcal,synth_cells,85963
gcal,timed_endpoints,63992
gcal,wire_length_um,734969
