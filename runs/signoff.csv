name,figure,value
gcal,bench_channel_overhead_cycles,164
gcal,bench_iteration_cycles,1052
gcal,cell_area_um2,14467.4
gcal,core_area_um2,56770.4
gcal,die_area_um2,57868
gcal,excepted_endpoints,380
gcal,exceptions,24
gcal,hold_slack_ns,0.00758
gcal,max_delays_ns,0.7407
gcal,period_ns,0.7407
gcal,power_mw,207.279
gcal,setup_slack_ns,0.028088
gcal,solve_128_cycles,134820
gcal,synth_cells,85963
gcal,timed_endpoints,63992
gcal,wire_length_um,742001
gcal_pair,cell_area_um2,124.047
gcal_pair,core_area_um2,127483
gcal_pair,die_area_um2,127483
gcal_pair,excepted_endpoints,152
gcal_pair,exceptions,12
gcal_pair,hold_slack_ns,-0.303249
gcal_pair,max_delays_ns,0.7407
gcal_pair,period_ns,0.7407
gcal_pair,power_mw,416.731
gcal_pair,setup_slack_ns,-0.339891
gcal_pair,synth_cells,40
gcal_pair,timed_endpoints,2050
gcal_pair,wire_length_um,41394.7
