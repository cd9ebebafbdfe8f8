name,figure,value
sagato_rcp,bench_cycles,9484
sagato_rcp,bench_dropped_words,0
sagato_rcp,bench_release_latency_max,70
sagato_rcp,bench_skid_high_water,87
sagato_rcp,bench_words_per_kcycle,800
sagato_rcp,cell_area_um2,2.25098e+06
sagato_rcp,core_area_um2,5.07497e+06
sagato_rcp,die_area_um2,5.4626e+06
sagato_rcp,excepted_endpoints,27796
sagato_rcp,exceptions,8
sagato_rcp,hold_slack_ns,0.059851
sagato_rcp,max_delays_ns,64
sagato_rcp,period_ns,8
sagato_rcp,power_mw,72.3196
sagato_rcp,setup_slack_ns,0.377828
sagato_rcp,synth_cells,127897
sagato_rcp,timed_endpoints,80784
sagato_rcp,wire_length_um,6.28804e+06
sagato_rcp_t1,bench_cycles,9412
sagato_rcp_t1,bench_dropped_words,0
sagato_rcp_t1,bench_release_latency_max,70
sagato_rcp_t1,bench_skid_high_water,87
sagato_rcp_t1,bench_words_per_kcycle,800
sagato_rcp_t1,cell_area_um2,1.48902e+06
sagato_rcp_t1,core_area_um2,3.44234e+06
sagato_rcp_t1,die_area_um2,3.7604e+06
sagato_rcp_t1,excepted_endpoints,19168
sagato_rcp_t1,exceptions,8
sagato_rcp_t1,hold_slack_ns,0.068895
sagato_rcp_t1,max_delays_ns,64
sagato_rcp_t1,period_ns,8
sagato_rcp_t1,power_mw,54.2715
sagato_rcp_t1,setup_slack_ns,0.439893
sagato_rcp_t1,synth_cells,81128
sagato_rcp_t1,timed_endpoints,54678
sagato_rcp_t1,wire_length_um,4.18942e+06
