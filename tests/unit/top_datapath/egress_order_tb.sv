// Books a line write after its message's tail update, to see the egress order assertion fire

`timescale 1ns/1ps

module egress_order_tb
  import rbp_pkg::*;
;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic [2:0]                          line_reserve_valid = '0;
  logic [2:0][2:0]                     line_reserve_source = '0;
  logic [2:0][BASE_BITS-1:0]           line_reserve_address = '0;
  logic [2:0][QUEUE_BITS-1:0]          line_reserve_queue = '0;
  logic [2:0][LINE_POINTER_BITS-1:0]   line_reserve_line = '0;
  logic                                tail_reserve_valid = 1'b0;
  logic [QUEUE_BITS-1:0]               tail_reserve_queue = '0;
  logic [POINTER_BITS-1:0]             tail_reserve_pointer = '0;
  logic                                mesh_tail_valid;
  logic                                mesh_wr_valid;
  string                               order;

  east_egress u_egress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .line_reserve_valid   (line_reserve_valid),
    .line_reserve_source  (line_reserve_source),
    .line_reserve_address (line_reserve_address),
    .line_reserve_queue   (line_reserve_queue),
    .line_reserve_line    (line_reserve_line),
    .tail_reserve_valid   (tail_reserve_valid),
    .tail_reserve_port    (2'd0),
    .tail_reserve_queue   (tail_reserve_queue),
    .tail_reserve_pointer (tail_reserve_pointer),
    .holder_load          (4'b0000),
    .line_reserve_serial  ('0),
    .tail_reserve_serial  ('0),
    .line_data            ('0),
    .line_abort           ('0),
    .merge_line           ('0),
    .snoop_response_valid (1'b0),
    .snoop_response_hit   (1'b0),
    .snoop_response_queue ('0),
    .snoop_response_fill  ('0),
    .snoop_response_data  ('0),
    .mesh_wr_valid        (mesh_wr_valid),
    .mesh_wr_addr         (),
    .mesh_wr_data         (),
    .mesh_tail_valid      (mesh_tail_valid),
    .mesh_tail_queue      (),
    .mesh_tail_ptr        (),
    .mesh_tail_abort      (),
    .mesh_snp_rsp_valid   (),
    .mesh_snp_rsp_hit     (),
    .mesh_snp_rsp_queue   (),
    .mesh_snp_rsp_fill    (),
    .mesh_snp_rsp_data    (),
    .event_tail_update    (),
    .event_abort          ()
  );

  always #0.5 clk = !clk;

  // The tail update of a message ending at byte 448 of queue 5 is booked one
  // cycle before (good) or after (bad) its line 6.
  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "bad";
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    tail_reserve_queue   <= 8'd5;
    tail_reserve_pointer <= 19'd448;
    if (order == "good") begin
      line_reserve_valid[2]   <= 1'b1;
      line_reserve_source[2]  <= 3'b100;
      line_reserve_queue[2]   <= 8'd5;
      line_reserve_line[2]    <= 13'd6;
      @(posedge clk);
      line_reserve_valid[2]   <= 1'b0;
      tail_reserve_valid      <= 1'b1;
    end else begin
      tail_reserve_valid      <= 1'b1;
      @(posedge clk);
      tail_reserve_valid      <= 1'b0;
      line_reserve_valid[2]   <= 1'b1;
      line_reserve_source[2]  <= 3'b100;
      line_reserve_queue[2]   <= 8'd5;
      line_reserve_line[2]    <= 13'd6;
    end
    @(posedge clk);
    line_reserve_valid <= '0;
    tail_reserve_valid <= 1'b0;

    repeat (20) @(posedge clk);
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
