// Scan shift testbench of the top's netlist with its four partitions

module tb_scan_top;

  logic        clock;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic [515:0] link;

  // Every root takes the one scan clock and the resets are held off. The link inputs toggle, the other
  // functional inputs are held low.
  rbp_top dut (
    .rx_clk0            (clock),
    .rx_rst_n0          (1'b1),
    .rx0_flit_valid     (link[128]),
    .rx0_flit_data      (link[127:0]),
    .rx0_credit         (),
    .rx0_ready          (),
    .rx_clk1            (clock),
    .rx_rst_n1          (1'b1),
    .rx1_flit_valid     (link[257]),
    .rx1_flit_data      (link[256:129]),
    .rx1_credit         (),
    .rx1_ready          (),
    .rx_clk2            (clock),
    .rx_rst_n2          (1'b1),
    .rx2_flit_valid     (link[386]),
    .rx2_flit_data      (link[385:258]),
    .rx2_credit         (),
    .rx2_ready          (),
    .rx_clk3            (clock),
    .rx_rst_n3          (1'b1),
    .rx3_flit_valid     (link[515]),
    .rx3_flit_data      (link[514:387]),
    .rx3_credit         (),
    .rx3_ready          (),
    .mesh_snp_valid     (1'b0),
    .mesh_snp_queue     ('0),
    .mesh_snp_line      ('0),
    .mesh_snp_ready     (),
    .mesh_rel_valid     (1'b0),
    .mesh_rel_queue     ('0),
    .mesh_rel_head      ('0),
    .mesh_rel_ready     (),
    .mesh_wr_valid      (),
    .mesh_wr_addr       (),
    .mesh_wr_data       (),
    .mesh_tail_valid    (),
    .mesh_tail_queue    (),
    .mesh_tail_ptr      (),
    .mesh_tail_abort    (),
    .mesh_snp_rsp_valid (),
    .mesh_snp_rsp_hit   (),
    .mesh_snp_rsp_queue (),
    .mesh_snp_rsp_fill  (),
    .mesh_snp_rsp_data  (),
    .core_clk           (clock),
    .core_rst_n         (1'b1),
    .ring_clk           (clock),
    .ring_rst_n         (1'b1),
    .ring_in_valid      (1'b0),
    .ring_in_write      (1'b0),
    .ring_in_status     ('0),
    .ring_in_node       ('0),
    .ring_in_addr       ('0),
    .ring_in_data       ('0),
    .ring_out_valid     (),
    .ring_out_write     (),
    .ring_out_status    (),
    .ring_out_node      (),
    .ring_out_addr      (),
    .ring_out_data      (),
    .scan_en            (scan_en),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  scan_shift_check #(.CHAINS(12), .LINK_BITS(516)) check (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .link     (link)
  );

endmodule
