// East egress. The scheduler books each line write and tail update for an
// exact cycle; the bookings wait here in tables indexed by cycle, and the
// east-edge registers load from a port's line holder or a bank's merge
// register in the booked cycle. Snoop responses pass through their own
// east-edge registers.

module east_egress
  import rbp_pkg::*;
#(
  parameter int BANKS = STAGING_BANKS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // bookings, one cycle after the scheduler's decision
  input  logic [2:0]                          line_reserve_valid,
  input  logic [2:0][2:0]                     line_reserve_source,
  input  logic [2:0][BASE_BITS-1:0]           line_reserve_address,
  input  logic [2:0][QUEUE_BITS-1:0]          line_reserve_queue,
  input  logic [2:0][LINE_POINTER_BITS-1:0]   line_reserve_line,
  input  logic                                tail_reserve_valid,
  input  logic [1:0]                          tail_reserve_port,
  input  logic [QUEUE_BITS-1:0]               tail_reserve_queue,
  input  logic [POINTER_BITS-1:0]             tail_reserve_pointer,
  input  logic [3:0]                          holder_load,
  input  logic [2:0][MESSAGE_SERIAL_BITS-1:0] line_reserve_serial,
  input  logic [MESSAGE_SERIAL_BITS-1:0]      tail_reserve_serial,

  // line records, after the top's input registers
  input  logic [3:0][LINE_BITS-1:0]           line_data,
  input  logic [3:0]                          line_abort,

  input  logic [BANKS-1:0][LINE_BITS-1:0]     merge_line,

  input  logic                                snoop_response_valid,
  input  logic                                snoop_response_hit,
  input  logic [QUEUE_BITS-1:0]               snoop_response_queue,
  input  logic [5:0]                          snoop_response_fill,
  input  logic [LINE_BITS-1:0]                snoop_response_data,

  // east edge
  output logic                                mesh_wr_valid,
  output logic [BASE_BITS-1:0]                mesh_wr_addr,
  output logic [LINE_BITS-1:0]                mesh_wr_data,
  output logic                                mesh_tail_valid,
  output logic [QUEUE_BITS-1:0]               mesh_tail_queue,
  output logic [POINTER_BITS-1:0]             mesh_tail_ptr,
  output logic                                mesh_tail_abort,
  output logic                                mesh_snp_rsp_valid,
  output logic                                mesh_snp_rsp_hit,
  output logic [QUEUE_BITS-1:0]               mesh_snp_rsp_queue,
  output logic [5:0]                          mesh_snp_rsp_fill,
  output logic [LINE_BITS-1:0]                mesh_snp_rsp_data,

  output logic                                event_tail_update,
  output logic                                event_abort
);

  localparam int PORTS = 4;
  localparam int DEPTH = 16;

  // Bookings arrive 13 to 15 cycles ahead of their slot. A tail's abort flag
  // comes with the last pop's record, 7 cycles ahead of the tail update.
  localparam logic [3:0] LINE_AHEAD  = 4'd13;
  localparam logic [3:0] TAIL_AHEAD  = 4'd15;
  localparam logic [3:0] ABORT_AHEAD = 4'd7;
  localparam logic [3:0] SEND_AHEAD  = 4'd2;
  localparam logic [3:0] POST_AHEAD  = 4'd1;

  typedef struct packed {
    logic                          valid;
    logic [2:0]                    source;
    logic [BASE_BITS-1:0]          address;
    logic [QUEUE_BITS-1:0]         queue;
    logic [LINE_POINTER_BITS-1:0]  line;
  } line_booking_t;

  typedef struct packed {
    logic                          valid;
    logic [1:0]                    port;
    logic [QUEUE_BITS-1:0]         queue;
    logic [POINTER_BITS-1:0]       pointer;
    logic                          abort;
  } tail_booking_t;

  logic [3:0]                          now;
  line_booking_t [DEPTH-1:0]           lines;
  tail_booking_t [DEPTH-1:0]           tails;
  line_booking_t                       send;
  tail_booking_t                       post;
  logic [PORTS-1:0][LINE_BITS-1:0]     holder;
  logic [LINE_BITS-1:0]                send_data;

  assign post = tails[now + POST_AHEAD];

  // booking tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 4'd0;
      for (int i = 0; i < DEPTH; i++) begin
        lines[i].valid <= 1'b0;
        tails[i].valid <= 1'b0;
      end
      send.valid <= 1'b0;
    end else begin
      now <= now + 4'd1;

      send                          <= lines[now + SEND_AHEAD];
      lines[now + SEND_AHEAD].valid <= 1'b0;
      tails[now + POST_AHEAD].valid <= 1'b0;

      if (tails[now + ABORT_AHEAD].valid) begin
        tails[now + ABORT_AHEAD].abort <= line_abort[tails[now + ABORT_AHEAD].port];
      end

      for (int i = 0; i < 3; i++) begin
        if (line_reserve_valid[i]) begin
          lines[now + LINE_AHEAD + 4'(i)] <= '{
            valid:   1'b1,
            source:  line_reserve_source[i],
            address: line_reserve_address[i],
            queue:   line_reserve_queue[i],
            line:    line_reserve_line[i]
          };
        end
      end

      if (tail_reserve_valid) begin
        tails[now + TAIL_AHEAD] <= '{
          valid:   1'b1,
          port:    tail_reserve_port,
          queue:   tail_reserve_queue,
          pointer: tail_reserve_pointer,
          abort:   1'b0
        };
      end
    end
  end

  // line holders, loaded from the top's input register at pop cycle 8
  for (genvar p = 0; p < PORTS; p++) begin : g_holder
    logic                 gated_clk;

    rbp_icg u_icg (
      .clk         (clk),
      .enable      (holder_load[p]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    logic [LINE_BITS-1:0] line_register;

    always_ff @(posedge gated_clk) begin
      line_register <= line_data[p];
    end

    assign holder[p] = line_register;
  end

  // line writes
  always_comb begin
    send_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (send.source == {1'b0, 2'(p)}) begin
        send_data = holder[p];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (send.source == {1'b1, 2'(b)}) begin
        send_data = merge_line[b];
      end
    end
  end

  logic write_clk;

  rbp_icg u_write_icg (
    .clk         (clk),
    .enable      (send.valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    mesh_wr_addr <= send.address;
    mesh_wr_data <= send_data;
  end

  // tail updates and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_wr_valid     <= 1'b0;
      mesh_tail_valid   <= 1'b0;
      event_tail_update <= 1'b0;
      event_abort       <= 1'b0;
    end else begin
      mesh_wr_valid     <= send.valid;
      mesh_tail_valid   <= post.valid;
      event_tail_update <= post.valid;
      event_abort       <= post.valid && post.abort;
    end
  end

  always_ff @(posedge clk) begin
    if (post.valid) begin
      mesh_tail_queue <= post.queue;
      mesh_tail_ptr   <= post.pointer;
      mesh_tail_abort <= post.abort;
    end
  end

  // snoop responses
  logic snoop_clk;

  rbp_icg u_snoop_icg (
    .clk         (clk),
    .enable      (snoop_response_valid),
    .test_enable (test_mode),
    .gated_clk   (snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    mesh_snp_rsp_hit   <= snoop_response_hit;
    mesh_snp_rsp_queue <= snoop_response_queue;
    mesh_snp_rsp_fill  <= snoop_response_fill;
    mesh_snp_rsp_data  <= snoop_response_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_snp_rsp_valid <= 1'b0;
    end else begin
      mesh_snp_rsp_valid <= snoop_response_valid;
    end
  end

  // checks

  // No booking lands on a cycle already booked.
  for (genvar i = 0; i < 3; i++) begin : g_booking_check
    assert property (@(posedge clk) disable iff (!rst_n)
      line_reserve_valid[i] |-> !lines[now + LINE_AHEAD + 4'(i)].valid);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    tail_reserve_valid |-> !tails[now + TAIL_AHEAD].valid);

  // A holder is written only once its line has gone, or while it goes.
  logic [PORTS-1:0] holder_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_full <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (holder_load[p]) begin
          holder_full[p] <= 1'b1;
        end else if (send.valid && (send.source == {1'b0, 2'(p)})) begin
          holder_full[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_holder_check
    assert property (@(posedge clk) disable iff (!rst_n)
      holder_load[p] && holder_full[p] |-> send.valid && (send.source == {1'b0, 2'(p)}));

    assert property (@(posedge clk) disable iff (!rst_n)
      send.valid && (send.source == {1'b0, 2'(p)}) |-> holder_full[p]);
  end

  // Every line of a message leaves on mesh_wr no later than the cycle of its
  // tail update: when the tail leaves, no line of that queue lying wholly
  // before the tail pointer may still be booked. Only lines booked by this
  // message or an earlier one are judged, since after a reset of the queue's
  // pointers a later message's lines lie at pointers that alias this one's.
  logic [DEPTH-1:0][MESSAGE_SERIAL_BITS-1:0] line_serials;
  logic [DEPTH-1:0][MESSAGE_SERIAL_BITS-1:0] tail_serials;
  logic [MESSAGE_SERIAL_BITS-1:0]            send_serial;
  logic [MESSAGE_SERIAL_BITS-1:0]            mesh_tail_serial;
  logic [MESSAGE_SERIAL_BITS-1:0]            post_serial;

  assign post_serial = tail_serials[now + POST_AHEAD];

  always_ff @(posedge clk) begin
    send_serial <= line_serials[now + SEND_AHEAD];
    if (post.valid) begin
      mesh_tail_serial <= post_serial;
    end
    for (int i = 0; i < 3; i++) begin
      if (line_reserve_valid[i]) begin
        line_serials[now + LINE_AHEAD + 4'(i)] <= line_reserve_serial[i];
      end
    end
    if (tail_reserve_valid) begin
      tail_serials[now + TAIL_AHEAD] <= tail_reserve_serial;
    end
  end

  function automatic logic booked_by_earlier(
    input logic [MESSAGE_SERIAL_BITS-1:0] line_serial,
    input logic [MESSAGE_SERIAL_BITS-1:0] tail_serial
  );
    logic [MESSAGE_SERIAL_BITS-1:0] distance;

    distance = tail_serial - line_serial;
    return !distance[MESSAGE_SERIAL_BITS-1];
  endfunction

  function automatic logic lies_before(
    input logic [LINE_POINTER_BITS-1:0] line,
    input logic [POINTER_BITS-1:0]      pointer
  );
    logic [LINE_POINTER_BITS-1:0] distance;

    distance = pointer[POINTER_BITS-1:6] - line;
    return (distance != '0) && (distance <= LINE_POINTER_BITS'(1 << (LINE_POINTER_BITS - 1)));
  endfunction

  logic line_after_tail;

  always_comb begin
    line_after_tail = send.valid && (send.queue == mesh_tail_queue) && booked_by_earlier(send_serial, mesh_tail_serial)
                      && lies_before(send.line, mesh_tail_ptr);
    for (int i = 0; i < DEPTH; i++) begin
      if (lines[i].valid && (lines[i].queue == mesh_tail_queue) && booked_by_earlier(line_serials[i], mesh_tail_serial)
          && lies_before(lines[i].line, mesh_tail_ptr)) begin
        line_after_tail = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    mesh_tail_valid |-> !line_after_tail);

endmodule
