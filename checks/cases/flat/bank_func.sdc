# The small hierarchy with a merge loop, an SRAM and a tied strap, in ps
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name rx_clk0 -period 1000.0 [get_ports rx_clk0]
set_propagated_clock [all_clocks]
set_max_transition 90.0 -clock_path [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 100.0 [get_ports {d enable}]
set_input_delay -clock core_clk -reference_pin [get_pins u_observe/CLK] 100.0 [get_ports spare*]
set_output_delay -clock rx_clk0 100.0 [get_ports q]

# The link register takes its data from core_clk through a synchroniser in the real partition.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to [get_clocks rx_clk0]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk0]

# The strap is tied and taken through a synchroniser, so only its delay is bounded.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports port_id]
set_false_path -hold -from [get_ports port_id]
