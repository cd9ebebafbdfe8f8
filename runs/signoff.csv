name,figure,value
sagato_rcp,bench_cycles,9484
sagato_rcp,bench_dropped_words,0
sagato_rcp,bench_release_latency_max,70
sagato_rcp,bench_skid_high_water,87
sagato_rcp,bench_words_per_kcycle,800
sagato_rcp,cell_area_um2,2.21684e+06
sagato_rcp,core_area_um2,5.07497e+06
sagato_rcp,die_area_um2,5.4626e+06
sagato_rcp,excepted_endpoints,27774
sagato_rcp,exceptions,10
sagato_rcp,hold_slack_ns,0.050646
sagato_rcp,max_delays_ns,64
sagato_rcp,multicycles,3
sagato_rcp,period_ns,8
sagato_rcp,power_mw,70.0037
sagato_rcp,setup_slack_ns,0.366178
sagato_rcp,synth_cells,126423
sagato_rcp,timed_endpoints,79768
sagato_rcp,wire_length_um,6.18086e+06
