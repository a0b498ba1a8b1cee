name,figure,value
wcb,bench_cold_gbps,53.562
wcb,bench_probe_cycles,7
wcb,bench_store_gbps,57.606
wcb,cell_area_um2,19619.5
wcb,core_area_um2,105046
wcb,die_area_um2,108163
wcb,excepted_endpoints,846
wcb,exceptions,12
wcb,hold_slack_ns,0.003629
wcb,max_delays_ns,1.111
wcb,period_ns,1.111
wcb,power_mw,216.652
wcb,setup_slack_ns,0.023659
wcb,synth_cells,96755
wcb,timed_endpoints,138855
wcb,wire_length_um,2.81069e+06
wcb_eco,bench_cold_gbps,54.533
wcb_eco,bench_probe_cycles,7
wcb_eco,bench_store_gbps,57.606
wcb_eco,cell_area_um2,19562.9
wcb_eco,core_area_um2,105046
wcb_eco,die_area_um2,108163
wcb_eco,excepted_endpoints,498
wcb_eco,exceptions,11
wcb_eco,hold_slack_ns,0.003276
wcb_eco,max_delays_ns,1.111
wcb_eco,period_ns,1.111
wcb_eco,power_mw,219.792
wcb_eco,setup_slack_ns,0.00286
wcb_eco,synth_cells,98164
wcb_eco,timed_endpoints,113284
wcb_eco,wire_length_um,2.87443e+06
