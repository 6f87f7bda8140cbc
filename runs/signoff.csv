name,figure,value
hpe_mover,bench_collapse_cycles,8228
hpe_mover,cell_area_um2,2420.56
hpe_mover,core_area_um2,7201.94
hpe_mover,die_area_um2,7561.65
hpe_mover,excepted_endpoints,0
hpe_mover,exceptions,3
hpe_mover,hold_slack_ns,0.006778
hpe_mover,period_ns,1
hpe_mover,power_mw,32.0017
hpe_mover,setup_slack_ns,0.009629
hpe_mover,synth_cells,12361
hpe_mover,timed_endpoints,16659
hpe_mover,wire_length_um,122127
hpe_mover-final,bench_collapse_cycles,8228
hpe_mover-final,cell_area_um2,2626.41
hpe_mover-final,core_area_um2,7201.94
hpe_mover-final,die_area_um2,7561.65
hpe_mover-final,excepted_endpoints,0
hpe_mover-final,exceptions,3
hpe_mover-final,hold_slack_ns,0.009446
hpe_mover-final,period_ns,1
hpe_mover-final,power_mw,32.1399
hpe_mover-final,setup_slack_ns,0.002853
hpe_mover-final,synth_cells,14001
hpe_mover-final,timed_endpoints,17261
hpe_mover-final,wire_length_um,131991
