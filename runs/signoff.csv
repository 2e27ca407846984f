name,figure,value
wrf_filter,bench_cycles,6534
wrf_filter,bench_samples_per_kcycle,2112
wrf_filter,cell_area_um2,5591.53
wrf_filter,core_area_um2,16380.6
wrf_filter,die_area_um2,16907.3
wrf_filter,excepted_endpoints,0
wrf_filter,exceptions,4
wrf_filter,hold_slack_ns,0.005976
wrf_filter,period_ns,0.909
wrf_filter,power_mw,28.355
wrf_filter,setup_slack_ns,0.004605
wrf_filter,synth_cells,29563
wrf_filter,timed_endpoints,27422
wrf_filter,wire_length_um,250391
