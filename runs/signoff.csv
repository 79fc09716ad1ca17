name,figure,value
rbp_port,bench_rx_gbps,511.81
rbp_port,cell_area_um2,2433.08
rbp_port,core_area_um2,5479.98
rbp_port,die_area_um2,5811.47
rbp_port,excepted_endpoints,477
rbp_port,exceptions,30
rbp_port,hold_slack_ns,0.00989
rbp_port,max_delays_ns,16.8888
rbp_port,period_ns,0.8888
rbp_port,power_mw,20.7041
rbp_port,setup_slack_ns,0.036747
rbp_port,synth_cells,12867
rbp_port,timed_endpoints,18200
rbp_port,wire_length_um,89562.4
