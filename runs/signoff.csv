name,figure,value
llrf,bench_drive_per_kcycle,1000
llrf,bench_latency_cycles,9
llrf,cell_area_um2,957891
llrf,core_area_um2,2.95322e+06
llrf,die_area_um2,3.08393e+06
llrf,excepted_endpoints,13773
llrf,exceptions,28
llrf,hold_slack_ns,0.044081
llrf,max_delays_ns,76.333
llrf,period_ns,8.333
llrf,power_mw,120.439
llrf,setup_slack_ns,0.120012
llrf,synth_cells,113427
llrf,timed_endpoints,30163
llrf,wire_length_um,3.40624e+06
