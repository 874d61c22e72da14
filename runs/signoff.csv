name,figure,value
dls_top,bench_beats_per_kilocycle,1000
dls_top,bench_cycles,123860
dls_top,cell_area_um2,9195.24
dls_top,core_area_um2,41226.3
dls_top,die_area_um2,43010.7
dls_top,excepted_endpoints,2274
dls_top,exceptions,12
dls_top,hold_slack_ns,0.002096
dls_top,max_delays_ns,13.25
dls_top,period_ns,1.25
dls_top,power_mw,68.0481
dls_top,setup_slack_ns,0.213777
dls_top,synth_cells,47293
dls_top,timed_endpoints,49326
dls_top,wire_length_um,593917
dls_top_eco,bench_beats_per_kilocycle,1000
dls_top_eco,bench_cycles,123860
dls_top_eco,cell_area_um2,8962.25
dls_top_eco,core_area_um2,41226.3
dls_top_eco,die_area_um2,43010.7
dls_top_eco,excepted_endpoints,2280
dls_top_eco,exceptions,12
dls_top_eco,hold_slack_ns,0.005038
dls_top_eco,max_delays_ns,13.25
dls_top_eco,period_ns,1.25
dls_top_eco,power_mw,67.3881
dls_top_eco,setup_slack_ns,0.019886
dls_top_eco,synth_cells,47413
dls_top_eco,timed_endpoints,49135
dls_top_eco,wire_length_um,568407
dls_top_g1000,bench_beats_per_kilocycle,1000
dls_top_g1000,bench_cycles,123841
dls_top_g1000,cell_area_um2,9195.24
dls_top_g1000,core_area_um2,41226.3
dls_top_g1000,die_area_um2,43010.7
dls_top_g1000,excepted_endpoints,2274
dls_top_g1000,exceptions,12
dls_top_g1000,hold_slack_ns,0.002096
dls_top_g1000,max_delays_ns,13
dls_top_g1000,period_ns,1
dls_top_g1000,power_mw,83.527
dls_top_g1000,setup_slack_ns,0.004464
dls_top_g1000,synth_cells,47293
dls_top_g1000,timed_endpoints,49326
dls_top_g1000,wire_length_um,593917
