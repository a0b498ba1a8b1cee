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
wcb_eco,bench_cold_gbps,53.568
wcb_eco,bench_probe_cycles,7
wcb_eco,bench_store_gbps,57.58
wcb_eco,cell_area_um2,19639.2
wcb_eco,core_area_um2,105046
wcb_eco,die_area_um2,108163
wcb_eco,excepted_endpoints,850
wcb_eco,exceptions,12
wcb_eco,hold_slack_ns,0.003629
wcb_eco,max_delays_ns,1.111
wcb_eco,period_ns,1.111
wcb_eco,power_mw,216.79
wcb_eco,setup_slack_ns,0.024115
wcb_eco,synth_cells,96671
wcb_eco,timed_endpoints,138870
wcb_eco,wire_length_um,2.81347e+06
