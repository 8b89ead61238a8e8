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
