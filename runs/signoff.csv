name,figure,value
wcb,bench_cold_gbps,57.606
wcb,bench_probe_cycles,7
wcb,bench_store_gbps,57.606
wcb,cell_area_um2,19761.6
wcb,core_area_um2,105046
wcb,die_area_um2,108163
wcb,excepted_endpoints,846
wcb,exceptions,12
wcb,hold_slack_ns,0.003062
wcb,max_delays_ns,1.111
wcb,period_ns,1.111
wcb,power_mw,216.516
wcb,setup_slack_ns,0.018699
wcb,synth_cells,96950
wcb,timed_endpoints,138895
wcb,wire_length_um,2.88172e+06
wcb_eco,bench_cold_gbps,57.606
wcb_eco,bench_probe_cycles,7
wcb_eco,bench_store_gbps,57.606
wcb_eco,cell_area_um2,19782.8
wcb_eco,core_area_um2,105046
wcb_eco,die_area_um2,108163
wcb_eco,excepted_endpoints,850
wcb_eco,exceptions,12
wcb_eco,hold_slack_ns,0.003063
wcb_eco,max_delays_ns,1.111
wcb_eco,period_ns,1.111
wcb_eco,power_mw,216.773
wcb_eco,setup_slack_ns,0.017764
wcb_eco,synth_cells,96619
wcb_eco,timed_endpoints,138910
wcb_eco,wire_length_um,2.88553e+06
