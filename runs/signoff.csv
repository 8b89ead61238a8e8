name,figure,value
frx,bench_throughput_gbyte_per_s,128
frx,cell_area_um2,15644.7
frx,core_area_um2,62448.1
frx,die_area_um2,64644.7
frx,excepted_endpoints,1114
frx,exceptions,21
frx,hold_slack_ns,0.006153
frx,max_delays_ns,1
frx,period_ns,1
frx,power_mw,242.11
frx,setup_slack_ns,0.085887
frx,std_cell_power_mw,74.8898
frx,synth_cells,87183
frx,timed_endpoints,78424
frx,wire_length_um,1.61585e+06
frx-cr1,bench_throughput_gbyte_per_s,128
frx-cr1,cell_area_um2,15652.1
frx-cr1,core_area_um2,62448.1
frx-cr1,die_area_um2,64644.7
frx-cr1,excepted_endpoints,1114
frx-cr1,exceptions,21
frx-cr1,hold_slack_ns,0.009783
frx-cr1,max_delays_ns,1
frx-cr1,period_ns,1
frx-cr1,power_mw,241.783
frx-cr1,setup_slack_ns,0.064166
frx-cr1,std_cell_power_mw,74.4002
frx-cr1,synth_cells,87145
frx-cr1,timed_endpoints,78420
frx-cr1,wire_length_um,1.56e+06
frx-south,bench_throughput_gbyte_per_s,128
frx-south,cell_area_um2,15714.5
frx-south,core_area_um2,61399.3
frx-south,die_area_um2,63579.1
frx-south,excepted_endpoints,1114
frx-south,exceptions,21
frx-south,hold_slack_ns,0.010014
frx-south,max_delays_ns,1
frx-south,period_ns,1
frx-south,power_mw,244.471
frx-south,setup_slack_ns,0.076499
frx-south,std_cell_power_mw,76.8594
frx-south,synth_cells,87145
frx-south,timed_endpoints,78432
frx-south,wire_length_um,1.72208e+06
