// Two-clock register file, fakeregfile_64x64

module rbp_regfile_64x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  // The macro's model draws its clock power on every edge, accessed or not, so each clock runs only in cycles
  // that access its port. The macro holds no scan flop, so the gates need no test enable.
  rbp_icg u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_write_clk)
  );

  rbp_icg u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
