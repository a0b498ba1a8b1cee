name,figure,value
wcb,bench_cold_gbps,54.514
wcb,bench_probe_cycles,7
wcb,bench_store_gbps,57.606
wcb,cell_area_um2,20297.9
wcb,core_area_um2,105046
wcb,die_area_um2,108163
wcb,excepted_endpoints,494
wcb,exceptions,11
wcb,hold_slack_ns,0.00357
wcb,max_delays_ns,1.111
wcb,period_ns,1.111
wcb,power_mw,221.971
wcb,setup_slack_ns,0.010245
wcb,synth_cells,97039
wcb,timed_endpoints,113272
wcb,wire_length_um,2.91712e+06
