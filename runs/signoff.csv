name,figure,value
dls_top,bench_beats_per_kilocycle,1000
dls_top,bench_cycles,123860
dls_top,cell_area_um2,8953.26
dls_top,core_area_um2,41226.3
dls_top,die_area_um2,43010.7
dls_top,excepted_endpoints,2278
dls_top,exceptions,12
dls_top,hold_slack_ns,0.001828
dls_top,max_delays_ns,13.25
dls_top,period_ns,1.25
dls_top,power_mw,67.386
dls_top,setup_slack_ns,0.015513
dls_top,synth_cells,47472
dls_top,timed_endpoints,49134
dls_top,wire_length_um,566916
