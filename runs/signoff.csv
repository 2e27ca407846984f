name,figure,value
meerkat_wrf,bench_cycles,6534
meerkat_wrf,bench_samples_per_kcycle,2112
meerkat_wrf,cell_area_um2,11071.4
meerkat_wrf,core_area_um2,113024
meerkat_wrf,die_area_um2,114519
meerkat_wrf,excepted_endpoints,7206
meerkat_wrf,exceptions,10
meerkat_wrf,hold_slack_ns,-0.007699
meerkat_wrf,max_delays_ns,5.909
meerkat_wrf,period_ns,0.909
meerkat_wrf,power_mw,222.23
meerkat_wrf,setup_slack_ns,0.011056
meerkat_wrf,synth_cells,46504
meerkat_wrf,timed_endpoints,62665
meerkat_wrf,wire_length_um,760093
wrf_filter,bench_cycles,6534
wrf_filter,bench_samples_per_kcycle,2112
wrf_filter,cell_area_um2,5490.94
wrf_filter,core_area_um2,16380.6
wrf_filter,die_area_um2,16907.3
wrf_filter,excepted_endpoints,0
wrf_filter,exceptions,4
wrf_filter,hold_slack_ns,0.009415
wrf_filter,period_ns,0.909
wrf_filter,power_mw,27.9102
wrf_filter,setup_slack_ns,0.0164
wrf_filter,synth_cells,29563
wrf_filter,timed_endpoints,27422
wrf_filter,wire_length_um,245568
