current_design rbp_port
create_clock -name core_clk -period 800.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_output_delay 400.0000 -clock [get_clocks {core_clk}] -add_delay\
    -reference_pin [get_pins {u_out_reg/CLK}] [get_ports {rx_ready}]
