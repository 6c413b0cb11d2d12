name,figure,value
gcal,bench_channel_overhead_cycles,164
gcal,bench_iteration_cycles,1052
gcal,bench_x_alone_iteration_cycles,1048
gcal,cell_area_um2,14467.4
gcal,core_area_um2,56770.4
gcal,die_area_um2,57868
gcal,excepted_endpoints,380
gcal,exceptions,24
gcal,hold_slack_ns,0.00758
gcal,max_delays_ns,0.7407
gcal,period_ns,0.7407
gcal,power_mw,147.279
gcal,setup_slack_ns,0.028088
gcal,solve_128_cycles,134820
gcal,synth_cells,85963
gcal,timed_endpoints,63992
gcal,wire_length_um,742001
gcal2,bench_channel_overhead_cycles,164
gcal2,bench_iteration_cycles,1052
gcal2,bench_x_alone_iteration_cycles,1048
gcal2,cell_area_um2,13564.3
gcal2,core_area_um2,56770.4
gcal2,die_area_um2,57868
gcal2,excepted_endpoints,416
gcal2,exceptions,24
gcal2,hold_slack_ns,0.009152
gcal2,max_delays_ns,0.7407
gcal2,period_ns,0.7407
gcal2,power_mw,69.8457
gcal2,setup_slack_ns,0.023591
gcal2,solve_128_cycles,134820
gcal2,synth_cells,76295
gcal2,timed_endpoints,64402
gcal2,wire_length_um,674125
gcal_eco1,bench_channel_overhead_cycles,164
gcal_eco1,bench_iteration_cycles,1052
gcal_eco1,bench_x_alone_iteration_cycles,1048
gcal_eco1,cell_area_um2,14555.2
gcal_eco1,core_area_um2,56770.4
gcal_eco1,die_area_um2,57868
gcal_eco1,eco_cells_added,302
gcal_eco1,excepted_endpoints,412
gcal_eco1,exceptions,24
gcal_eco1,hold_slack_ns,0.003729
gcal_eco1,max_delays_ns,0.7407
gcal_eco1,period_ns,0.7407
gcal_eco1,power_mw,147.301
gcal_eco1,setup_slack_ns,0.027695
gcal_eco1,solve_128_cycles,134820
gcal_eco1,synth_cells,86146
gcal_eco1,timed_endpoints,64128
gcal_eco1,wire_length_um,744307
gcal_eco2,bench_channel_overhead_cycles,164
gcal_eco2,bench_iteration_cycles,1052
gcal_eco2,bench_x_alone_iteration_cycles,1048
gcal_eco2,cell_area_um2,14555.2
gcal_eco2,core_area_um2,56770.4
gcal_eco2,die_area_um2,57868
gcal_eco2,excepted_endpoints,412
gcal_eco2,exceptions,24
gcal_eco2,hold_slack_ns,0.003716
gcal_eco2,max_delays_ns,0.7407
gcal_eco2,period_ns,0.7407
gcal_eco2,power_mw,147.317
gcal_eco2,setup_slack_ns,0.027698
gcal_eco2,solve_128_cycles,134820
gcal_eco2,synth_cells,86777
gcal_eco2,timed_endpoints,64128
gcal_eco2,wire_length_um,747028
gcal_pair,cell_area_um2,124.163
gcal_pair,core_area_um2,127483
gcal_pair,die_area_um2,127483
gcal_pair,excepted_endpoints,152
gcal_pair,exceptions,12
gcal_pair,hold_slack_ns,-0.325603
gcal_pair,max_delays_ns,0.7407
gcal_pair,period_ns,0.7407
gcal_pair,power_mw,140.421
gcal_pair,setup_slack_ns,-0.359629
gcal_pair,synth_cells,40
gcal_pair,timed_endpoints,2050
gcal_pair,wire_length_um,41404.8
gcal_r101,bench_channel_overhead_cycles,164
gcal_r101,bench_iteration_cycles,1052
gcal_r101,bench_x_alone_iteration_cycles,1048
gcal_r101,cell_area_um2,14482.4
gcal_r101,core_area_um2,56770.4
gcal_r101,die_area_um2,57868
gcal_r101,excepted_endpoints,384
gcal_r101,exceptions,24
gcal_r101,hold_slack_ns,0.007602
gcal_r101,max_delays_ns,0.7407
gcal_r101,period_ns,0.7407
gcal_r101,power_mw,147.309
gcal_r101,setup_slack_ns,0.015401
gcal_r101,solve_128_cycles,134820
gcal_r101,synth_cells,85689
gcal_r101,timed_endpoints,64000
gcal_r101,wire_length_um,743604
gcal_r111,bench_channel_overhead_cycles,164
gcal_r111,bench_iteration_cycles,1052
gcal_r111,bench_x_alone_iteration_cycles,1048
gcal_r111,cell_area_um2,14570
gcal_r111,core_area_um2,56770.4
gcal_r111,die_area_um2,57868
gcal_r111,excepted_endpoints,416
gcal_r111,exceptions,24
gcal_r111,hold_slack_ns,0.003729
gcal_r111,max_delays_ns,0.7407
gcal_r111,period_ns,0.7407
gcal_r111,power_mw,147.332
gcal_r111,setup_slack_ns,0.022588
gcal_r111,solve_128_cycles,134820
gcal_r111,synth_cells,86472
gcal_r111,timed_endpoints,64136
gcal_r111,wire_length_um,746264
gcal_r121,bench_channel_overhead_cycles,164
gcal_r121,bench_iteration_cycles,1052
gcal_r121,bench_x_alone_iteration_cycles,1048
gcal_r121,cell_area_um2,14569.9
gcal_r121,core_area_um2,56770.4
gcal_r121,die_area_um2,57868
gcal_r121,excepted_endpoints,416
gcal_r121,exceptions,24
gcal_r121,hold_slack_ns,0.003867
gcal_r121,max_delays_ns,0.7407
gcal_r121,period_ns,0.7407
gcal_r121,power_mw,147.348
gcal_r121,setup_slack_ns,0.025514
gcal_r121,solve_128_cycles,134820
gcal_r121,synth_cells,86499
gcal_r121,timed_endpoints,64136
gcal_r121,wire_length_um,748618
