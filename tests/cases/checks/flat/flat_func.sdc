# a partition and its top in small, in ps
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name rx_clk0 -period 1000.0 [get_ports rx_clk0]
set_max_transition 90.0 -clock_path [all_clocks]
set_input_delay -clock core_clk 100.0 [get_ports d]
set_output_delay -clock rx_clk0 100.0 [get_ports q]
# The link register takes its data from core_clk through a synchroniser in the real partition.
set_false_path -from [get_clocks core_clk] -to [get_clocks rx_clk0]
