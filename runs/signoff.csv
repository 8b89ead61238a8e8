name,figure,value
frx,bench_throughput_gbyte_per_s,128
frx,cell_area_um2,15686.9
frx,core_area_um2,62448.1
frx,die_area_um2,64644.7
frx,excepted_endpoints,1114
frx,exceptions,21
frx,hold_slack_ns,0.004697
frx,max_delays_ns,1
frx,period_ns,1
frx,power_mw,242.775
frx,setup_slack_ns,0.074938
frx,std_cell_power_mw,75.5726
frx,synth_cells,86888
frx,timed_endpoints,78418
frx,wire_length_um,1.61615e+06
frx-cr1,bench_throughput_gbyte_per_s,128
frx-cr1,cell_area_um2,15686.9
frx-cr1,core_area_um2,62448.1
frx-cr1,die_area_um2,64644.7
frx-cr1,excepted_endpoints,1114
frx-cr1,exceptions,21
frx-cr1,hold_slack_ns,0.004697
frx-cr1,max_delays_ns,1
frx-cr1,period_ns,1
frx-cr1,power_mw,242.776
frx-cr1,setup_slack_ns,0.054434
frx-cr1,std_cell_power_mw,75.5732
frx-cr1,synth_cells,86894
frx-cr1,timed_endpoints,78418
frx-cr1,wire_length_um,1.6164e+06
frx-south,bench_throughput_gbyte_per_s,128
frx-south,cell_area_um2,15846.2
frx-south,core_area_um2,61399.3
frx-south,die_area_um2,63579.1
frx-south,excepted_endpoints,1114
frx-south,exceptions,21
frx-south,hold_slack_ns,0.010976
frx-south,max_delays_ns,1
frx-south,period_ns,1
frx-south,power_mw,244.64
frx-south,setup_slack_ns,0.07959
frx-south,std_cell_power_mw,77.0919
frx-south,synth_cells,87206
frx-south,timed_endpoints,78420
frx-south,wire_length_um,1.75438e+06
