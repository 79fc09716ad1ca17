# Shift mode of the small hierarchy, with the clock gate held open
create_clock -name scan_clk_core -period 10000.0 [get_ports core_clk]
create_clock -name scan_clk_rx0 -period 10000.0 [get_ports rx_clk0]
set_propagated_clock [all_clocks]
set_max_transition 90.0 -clock_path [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock scan_clk_core 100.0 [get_ports {d enable}]
set_output_delay -clock scan_clk_rx0 100.0 [get_ports q]
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx0]
