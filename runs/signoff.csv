name,figure,value
hpe_mover,bench_collapse_cycles,8225
hpe_mover,cell_area_um2,2420.56
hpe_mover,core_area_um2,7201.94
hpe_mover,die_area_um2,7561.65
hpe_mover,excepted_endpoints,0
hpe_mover,exceptions,3
hpe_mover,hold_slack_ns,0.006778
hpe_mover,period_ns,1
hpe_mover,power_mw,32.0029
hpe_mover,setup_slack_ns,0.009629
hpe_mover,synth_cells,12361
hpe_mover,timed_endpoints,16659
hpe_mover,wire_length_um,122127
