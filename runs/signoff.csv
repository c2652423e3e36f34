name,figure,value
ulfe,bench_symbol_cycles,6143
ulfe,bench_track_latency_cycles,19
ulfe,cell_area_um2,1.28012e+06
ulfe,core_area_um2,3.80376e+06
ulfe,die_area_um2,3.89788e+06
ulfe,excepted_endpoints,14584
ulfe,exceptions,17
ulfe,hold_slack_ns,0.050045
ulfe,max_delays_ns,66.397
ulfe,period_ns,8.695
ulfe,power_mw,33.3569
ulfe,setup_slack_ns,0.066298
ulfe,synth_cells,62989
ulfe,timed_endpoints,48000
ulfe,wire_length_um,4.97913e+06
