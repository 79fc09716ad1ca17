module rbp_top (core_clk, rx_clk0, scan_en, enable, d, q);
  input core_clk;
  input rx_clk0;
  input scan_en;
  input enable;
  input d;
  output q;
  wire gated_clk;
  wire n1;
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_input (.CLK(gated_clk), .D(d), .QN(n1));
  rbp_port u_port0 (.core_clk(core_clk), .rx_clk(rx_clk0), .d(n1), .q(q));
endmodule
