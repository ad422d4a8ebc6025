name,figure,value
llrf,bench_drive_per_kcycle,1000
llrf,bench_latency_cycles,9
llrf,cell_area_um2,959466
llrf,core_area_um2,2.95322e+06
llrf,die_area_um2,3.08393e+06
llrf,excepted_endpoints,13669
llrf,exceptions,28
llrf,hold_slack_ns,0.03808
llrf,max_delays_ns,76.333
llrf,period_ns,8.333
llrf,power_mw,120.359
llrf,setup_slack_ns,0.214884
llrf,synth_cells,113958
llrf,timed_endpoints,30062
llrf,wire_length_um,3.36823e+06
llrf-compact,bench_drive_per_kcycle,1000
llrf-compact,bench_latency_cycles,9
llrf-compact,cell_area_um2,929074
llrf-compact,core_area_um2,2.70476e+06
llrf-compact,die_area_um2,2.83594e+06
llrf-compact,excepted_endpoints,13601
llrf-compact,exceptions,28
llrf-compact,hold_slack_ns,0.063064
llrf-compact,max_delays_ns,76.333
llrf-compact,period_ns,8.333
llrf-compact,power_mw,101.903
llrf-compact,setup_slack_ns,0.257934
llrf-compact,synth_cells,114980
llrf-compact,timed_endpoints,30035
llrf-compact,wire_length_um,3.35367e+06
llrf-mute,bench_drive_per_kcycle,1000
llrf-mute,bench_latency_cycles,9
llrf-mute,cell_area_um2,921405
llrf-mute,core_area_um2,2.70476e+06
llrf-mute,die_area_um2,2.83594e+06
llrf-mute,excepted_endpoints,13627
llrf-mute,exceptions,28
llrf-mute,hold_slack_ns,0.063636
llrf-mute,max_delays_ns,76.333
llrf-mute,period_ns,8.333
llrf-mute,power_mw,101.43
llrf-mute,setup_slack_ns,-0.11648
llrf-mute,synth_cells,113948
llrf-mute,timed_endpoints,30052
llrf-mute,wire_length_um,3.35919e+06
