// Scan shift testbench of the partition's netlist

module tb_scan_port;

  logic       clock;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [128:0] link;

  // Every root takes the one scan clock and the resets are held off. The link inputs toggle, the other
  // functional inputs are held low.
  rbp_port dut (
    .rx_clk           (clock),
    .rx_rst_n         (1'b1),
    .rx_flit_valid    (link[128]),
    .rx_flit_data     (link[127:0]),
    .rx_credit        (),
    .rx_ready         (),
    .core_clk         (clock),
    .core_rst_n       (1'b1),
    .port_id          (2'd1),
    .alloc_enable     (1'b0),
    .alloc_req_valid  (),
    .alloc_req_queue  (),
    .alloc_req_length (),
    .alloc_rsp_valid  (1'b0),
    .alloc_rsp_grant  (1'b0),
    .alloc_rsp_offset ('0),
    .sched_avail      (),
    .sched_header     (),
    .sched_pop        (1'b0),
    .line_valid       (),
    .line_abort       (),
    .line_mask        (),
    .line_data        (),
    .line_spill       (),
    .ring_clk         (clock),
    .ring_rst_n       (1'b1),
    .ring_in_valid    (1'b0),
    .ring_in_write    (1'b0),
    .ring_in_status   ('0),
    .ring_in_node     ('0),
    .ring_in_addr     ('0),
    .ring_in_data     ('0),
    .ring_out_valid   (),
    .ring_out_write   (),
    .ring_out_status  (),
    .ring_out_node    (),
    .ring_out_addr    (),
    .ring_out_data    (),
    .scan_en          (scan_en),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift_check #(.CHAINS(2)) check (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .link     (link)
  );

endmodule
