name,figure,value
ulfe,bench_symbol_cycles,6143
ulfe,bench_track_latency_cycles,19
ulfe,cell_area_um2,1.28742e+06
ulfe,core_area_um2,3.82203e+06
ulfe,die_area_um2,3.91636e+06
ulfe,excepted_endpoints,14546
ulfe,exceptions,17
ulfe,hold_slack_ns,-0.090622
ulfe,max_delays_ns,66.397
ulfe,period_ns,8.695
ulfe,power_mw,34.2249
ulfe,setup_slack_ns,-1.60315
ulfe,synth_cells,63898
ulfe,timed_endpoints,48014
ulfe,wire_length_um,5.16681e+06
