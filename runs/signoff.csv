name,figure,value
dls_top,bench_beats_per_kilocycle,1000
dls_top,bench_cycles,123778
dls_top,cell_area_um2,10291.4
dls_top,core_area_um2,41226.3
dls_top,die_area_um2,43010.7
dls_top,excepted_endpoints,2268
dls_top,exceptions,12
dls_top,hold_slack_ns,-0.006399
dls_top,max_delays_ns,13.25
dls_top,period_ns,1.25
dls_top,power_mw,69.3127
dls_top,setup_slack_ns,-0.033372
dls_top,synth_cells,59730
dls_top,timed_endpoints,47922
dls_top,wire_length_um,670348
