module rbp_port (core_clk, rx_ready);
 input core_clk;
 output rx_ready;
endmodule
