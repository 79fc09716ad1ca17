module small (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  SDFHx1_ASAP7_75t_R u_a (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u_b (.A(n1), .Y(q));
endmodule
