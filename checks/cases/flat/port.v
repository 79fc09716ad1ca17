module rbp_port (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(core_clk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(core_clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R u_link (.CLK(rx_clk), .D(n2), .QN(q));
endmodule
