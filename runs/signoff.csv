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
rbp_top,bench_rx_gbps,511.81
rbp_top,cell_area_um2,10520.3
rbp_top,core_area_um2,92066.4
rbp_top,die_area_um2,94789
rbp_top,excepted_endpoints,543
rbp_top,exceptions,15
rbp_top,hold_slack_ns,0.001022
rbp_top,max_delays_ns,6.8888
rbp_top,period_ns,0.8888
rbp_top,setup_slack_ns,-0.001305
rbp_top,synth_cells,45805
rbp_top,timed_endpoints,72366
rbp_top,wire_length_um,1.64488e+06
