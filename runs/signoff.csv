name,figure,value
eqi_port,bench_desc_rate_mdps,850.3
eqi_port,bench_latency_cycles,7
eqi_port,cell_area_um2,2781.66
eqi_port,core_area_um2,9871.24
eqi_port,die_area_um2,10305.1
eqi_port,excepted_endpoints,0
eqi_port,exceptions,2
eqi_port,hold_slack_ns,0.01483
eqi_port,period_ns,1.176
eqi_port,power_mw,56.8834
eqi_port,setup_slack_ns,0.04502
eqi_port,synth_cells,17036
eqi_port,timed_endpoints,15896
eqi_port,wire_length_um,140144
eqi_port_eco,bench_desc_rate_mdps,850.3
eqi_port_eco,bench_latency_cycles,7
eqi_port_eco,cell_area_um2,2807.69
eqi_port_eco,core_area_um2,9871.24
eqi_port_eco,die_area_um2,10305.1
eqi_port_eco,excepted_endpoints,0
eqi_port_eco,exceptions,2
eqi_port_eco,hold_slack_ns,0.014926
eqi_port_eco,period_ns,1.176
eqi_port_eco,power_mw,56.9168
eqi_port_eco,setup_slack_ns,0.038418
eqi_port_eco,synth_cells,17050
eqi_port_eco,timed_endpoints,15896
eqi_port_eco,wire_length_um,140040
eqi_top,bench_desc_rate_mdps,850.3
eqi_top,bench_latency_cycles,7
eqi_top,cell_area_um2,2300.24
eqi_top,core_area_um2,110355
eqi_top,die_area_um2,111883
eqi_top,excepted_endpoints,532
eqi_top,exceptions,10
eqi_top,hold_slack_ns,0.0077
eqi_top,max_delays_ns,7.276
eqi_top,period_ns,1.176
eqi_top,power_mw,462.191
eqi_top,setup_slack_ns,0.149195
eqi_top,synth_cells,7663
eqi_top,timed_endpoints,16906
eqi_top,wire_length_um,323700
