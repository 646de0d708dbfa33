name,figure,value
adrastea_sre,bench_cycles,2702
adrastea_sre,bench_requests_per_cycle,1
adrastea_sre,bench_returns_per_cycle,1
adrastea_sre,cell_area_um2,11474.6
adrastea_sre,core_area_um2,23427.4
adrastea_sre,die_area_um2,24788.3
adrastea_sre,excepted_endpoints,288
adrastea_sre,exceptions,15
adrastea_sre,hold_slack_ns,0.003174
adrastea_sre,max_delays_ns,0.9
adrastea_sre,period_ns,0.938
adrastea_sre,power_mw,96.4621
adrastea_sre,setup_slack_ns,0.000561
adrastea_sre,synth_cells,62904
adrastea_sre,timed_endpoints,61960
adrastea_sre,wire_length_um,709286
adrastea_sre_eco,bench_cycles,2702
adrastea_sre_eco,bench_requests_per_cycle,1
adrastea_sre_eco,bench_returns_per_cycle,1
adrastea_sre_eco,cell_area_um2,11474.6
adrastea_sre_eco,core_area_um2,23427.4
adrastea_sre_eco,die_area_um2,24788.3
adrastea_sre_eco,excepted_endpoints,288
adrastea_sre_eco,exceptions,15
adrastea_sre_eco,hold_slack_ns,0.003188
adrastea_sre_eco,max_delays_ns,0.9
adrastea_sre_eco,period_ns,0.909
adrastea_sre_eco,power_mw,99.3314
adrastea_sre_eco,setup_slack_ns,0.005076
adrastea_sre_eco,synth_cells,75674
adrastea_sre_eco,timed_endpoints,61960
adrastea_sre_eco,wire_length_um,709277
adrastea_sre_fix,bench_cycles,2821
adrastea_sre_fix,bench_requests_per_cycle,1
adrastea_sre_fix,bench_returns_per_cycle,1
adrastea_sre_fix,cell_area_um2,11569.1
adrastea_sre_fix,core_area_um2,23427.4
adrastea_sre_fix,die_area_um2,24788.3
adrastea_sre_fix,excepted_endpoints,288
adrastea_sre_fix,exceptions,15
adrastea_sre_fix,hold_slack_ns,0.003182
adrastea_sre_fix,max_delays_ns,0.9
adrastea_sre_fix,period_ns,0.909
adrastea_sre_fix,power_mw,99.1372
adrastea_sre_fix,setup_slack_ns,0.005617
adrastea_sre_fix,synth_cells,62963
adrastea_sre_fix,timed_endpoints,61960
adrastea_sre_fix,wire_length_um,709944
