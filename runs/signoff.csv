name,figure,value
ulfe,bench_symbol_cycles,6144
ulfe,bench_track_latency_cycles,19
ulfe,cell_area_um2,1.44587e+06
ulfe,core_area_um2,4.0279e+06
ulfe,die_area_um2,4.12473e+06
ulfe,excepted_endpoints,15110
ulfe,exceptions,17
ulfe,hold_slack_ns,-3.28385
ulfe,max_delays_ns,66.397
ulfe,period_ns,8.695
ulfe,power_mw,41.9547
ulfe,setup_slack_ns,-5.47741
ulfe,synth_cells,72790
ulfe,timed_endpoints,50570
ulfe,wire_length_um,6.05072e+06
