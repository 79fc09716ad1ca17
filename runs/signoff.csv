name,figure,value
rbp_port,bench_rx_gbps,512
rbp_port,cell_area_um2,2436.11
rbp_port,core_area_um2,5489.84
rbp_port,die_area_um2,5821.56
rbp_port,excepted_endpoints,477
rbp_port,exceptions,30
rbp_port,hold_slack_ns,0.000262
rbp_port,max_delays_ns,16.8888
rbp_port,period_ns,0.8888
rbp_port,power_mw,10.2842
rbp_port,setup_slack_ns,0.053383
rbp_port,synth_cells,13017
rbp_port,timed_endpoints,18208
rbp_port,wire_length_um,93358.3
rbp_port_1250,bench_rx_gbps,512
rbp_port_1250,cell_area_um2,2436.11
rbp_port_1250,core_area_um2,5489.84
rbp_port_1250,die_area_um2,5821.56
rbp_port_1250,excepted_endpoints,477
rbp_port_1250,exceptions,30
rbp_port_1250,hold_slack_ns,0.000262
rbp_port_1250,max_delays_ns,16.8
rbp_port_1250,period_ns,0.8
rbp_port_1250,power_mw,10.9945
rbp_port_1250,setup_slack_ns,0.008983
rbp_port_1250,synth_cells,13017
rbp_port_1250,timed_endpoints,18208
rbp_port_1250,wire_length_um,93358.3
rbp_top,bench_pop_wait,14
rbp_top,bench_rx_gbps,512
rbp_top,cell_area_um2,11288.4
rbp_top,core_area_um2,95853.4
rbp_top,die_area_um2,98618
rbp_top,excepted_endpoints,543
rbp_top,exceptions,15
rbp_top,hold_slack_ns,0.010814
rbp_top,max_delays_ns,6.8888
rbp_top,period_ns,0.8888
rbp_top,power_mw,118.302
rbp_top,setup_slack_ns,0.119712
rbp_top,synth_cells,50828
rbp_top,timed_endpoints,81070
rbp_top,wire_length_um,1.57009e+06
rbp_top_1250,bench_pop_wait,14
rbp_top_1250,bench_rx_gbps,512
rbp_top_1250,cell_area_um2,11288.4
rbp_top_1250,core_area_um2,95853.4
rbp_top_1250,die_area_um2,98618
rbp_top_1250,excepted_endpoints,543
rbp_top_1250,exceptions,15
rbp_top_1250,hold_slack_ns,0.010814
rbp_top_1250,max_delays_ns,6.8
rbp_top_1250,period_ns,0.8
rbp_top_1250,power_mw,126.823
rbp_top_1250,setup_slack_ns,0.030912
rbp_top_1250,synth_cells,50828
rbp_top_1250,timed_endpoints,81070
rbp_top_1250,wire_length_um,1.57009e+06
rbp_top_eco1,bench_pop_wait,14
rbp_top_eco1,bench_rx_gbps,512
rbp_top_eco1,cell_area_um2,11746
rbp_top_eco1,core_area_um2,95748.2
rbp_top_eco1,die_area_um2,98511.7
rbp_top_eco1,excepted_endpoints,545
rbp_top_eco1,exceptions,15
rbp_top_eco1,hold_slack_ns,0.008456
rbp_top_eco1,max_delays_ns,6.8888
rbp_top_eco1,period_ns,0.8888
rbp_top_eco1,power_mw,160.779
rbp_top_eco1,setup_slack_ns,0.01568
rbp_top_eco1,synth_cells,51420
rbp_top_eco1,timed_endpoints,81343
rbp_top_eco1,wire_length_um,1.74087e+06
