module rbp_top (core_clk, rx_clk0, d, q);
  input core_clk;
  input rx_clk0;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R u_input (.CLK(core_clk), .D(d), .QN(n1));
  rbp_port u_port0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(n1), .q(q));
endmodule
