name,figure,value
eqi_port,bench_desc_rate_mdps,1000
eqi_port,bench_latency_cycles,7
eqi_port,cell_area_um2,3157.61
eqi_port,core_area_um2,9871.24
eqi_port,die_area_um2,10305.1
eqi_port,excepted_endpoints,0
eqi_port,exceptions,2
eqi_port,hold_slack_ns,0.014504
eqi_port,period_ns,1
eqi_port,power_mw,65.0012
eqi_port,setup_slack_ns,0.034521
eqi_port,synth_cells,18895
eqi_port,timed_endpoints,17064
eqi_port,wire_length_um,152250
eqi_port_eco,bench_desc_rate_mdps,1000
eqi_port_eco,bench_latency_cycles,7
eqi_port_eco,cell_area_um2,2837.4
eqi_port_eco,core_area_um2,9871.24
eqi_port_eco,die_area_um2,10305.1
eqi_port_eco,excepted_endpoints,0
eqi_port_eco,exceptions,2
eqi_port_eco,hold_slack_ns,0.01306
eqi_port_eco,period_ns,1
eqi_port_eco,power_mw,64.808
eqi_port_eco,setup_slack_ns,0.021754
eqi_port_eco,synth_cells,16993
eqi_port_eco,timed_endpoints,15940
eqi_port_eco,wire_length_um,141399
eqi_top,bench_desc_rate_mdps,1000
eqi_top,bench_latency_cycles,7
eqi_top,cell_area_um2,2455.83
eqi_top,core_area_um2,110355
eqi_top,die_area_um2,111883
eqi_top,excepted_endpoints,532
eqi_top,exceptions,10
eqi_top,hold_slack_ns,0.004977
eqi_top,max_delays_ns,7.1
eqi_top,period_ns,1
eqi_top,power_mw,529.103
eqi_top,setup_slack_ns,0.081254
eqi_top,synth_cells,7668
eqi_top,timed_endpoints,16962
eqi_top,wire_length_um,320887
eqi_top_eco,bench_desc_rate_mdps,1000
eqi_top_eco,bench_latency_cycles,7
eqi_top_eco,cell_area_um2,2407.33
eqi_top_eco,core_area_um2,110355
eqi_top_eco,die_area_um2,111883
eqi_top_eco,excepted_endpoints,532
eqi_top_eco,exceptions,10
eqi_top_eco,hold_slack_ns,0.003785
eqi_top_eco,max_delays_ns,7.1
eqi_top_eco,period_ns,1
eqi_top_eco,power_mw,527.293
eqi_top_eco,setup_slack_ns,0.05094
eqi_top_eco,synth_cells,7659
eqi_top_eco,timed_endpoints,16962
eqi_top_eco,wire_length_um,320848
