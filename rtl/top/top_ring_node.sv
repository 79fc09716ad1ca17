// Ring node 0, with the top's registers. Accesses that need the core side
// (context commands and reads, counters) cross into core_clk one at a time by
// a request/acknowledge handshake, and are answered busy while a crossing is
// in progress or the core side is in reset or clearing. A counter read holds
// its packet here until the value has come back.

module top_ring_node
  import rbp_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic [1:0]                ring_in_status,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic [1:0]                ring_out_status,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // core side
  input  logic                      queue_ready,
  output logic                      command_valid,
  output logic [QUEUE_BITS-1:0]     command_queue,
  output logic                      command_write_context,
  output logic                      command_set_enable,
  output logic                      command_clear_enable,
  output logic                      command_reset_pointers,
  output logic                      command_read,
  output logic [SIZE_BITS-1:0]      command_size,
  output logic [BASE_BITS-1:0]      command_base,
  input  logic                      command_done,
  input  logic                      read_valid,
  input  logic                      read_enabled,
  input  logic [SIZE_BITS-1:0]      read_size,
  input  logic [BASE_BITS-1:0]      read_base,
  input  logic [POINTER_BITS-1:0]   read_tail,
  input  logic [POINTER_BITS-1:0]   read_head,

  input  logic                      event_grant,
  input  logic                      event_drop_disabled,
  input  logic                      event_drop_length,
  input  logic                      event_tail_update,
  input  logic                      event_abort,
  input  logic                      event_snoop,
  input  logic                      event_snoop_hit,
  input  logic                      event_release
);

  localparam logic [RING_DATA_BITS-1:0] NODE_ID = 32'h5242_5030;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_COUNTER = 2'd2;

  localparam logic [RING_ADDR_BITS-1:0] ADDR_ID = 12'h000;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_QSEL = 12'h004;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_BASE_LO = 12'h008;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_BASE_HI = 12'h00C;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_CMD = 12'h010;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_READ = 12'h014;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_RD_LO = 12'h018;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_RD_HI = 12'h01C;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_RD_TAIL = 12'h020;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_RD_HEAD = 12'h024;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_STATUS = 12'h030;

  // ring-side registers
  logic [QUEUE_BITS-1:0]      queue_select;
  logic [31:0]                base_low;
  logic [1:0]                 base_high;
  logic [SIZE_BITS-1:0]       size;
  logic                       read_result_valid;
  logic                       read_result_enabled;
  logic [SIZE_BITS-1:0]       read_result_size;
  logic [BASE_BITS-1:0]       read_result_base;
  logic [POINTER_BITS-1:0]    read_result_tail;
  logic [POINTER_BITS-1:0]    read_result_head;

  // crossing
  logic                       request;
  logic [1:0]                 request_kind;
  logic [QUEUE_BITS-1:0]      request_queue;
  logic [3:0]                 request_command;
  logic [SIZE_BITS-1:0]       request_size;
  logic [BASE_BITS-1:0]       request_base;
  logic [2:0]                 request_counter;
  logic                       core_ready;
  logic                       core_active;
  logic                       core_acknowledge;
  logic                       core_ready_sync;
  logic                       core_active_sync;
  logic                       core_acknowledge_sync;
  logic [76:0]                return_data;
  logic                       crossing_busy;

  // held counter read
  logic                       held;
  logic                       held_ready;
  logic [1:0]                 held_status;
  logic [RING_ADDR_BITS-1:0]  held_addr;
  logic [RING_DATA_BITS-1:0]  held_data;

  // input register
  logic                       in_valid;
  logic                       in_write;
  logic [1:0]                 in_status;
  logic [RING_NODE_BITS-1:0]  in_node;
  logic [RING_ADDR_BITS-1:0]  in_addr;
  logic [RING_DATA_BITS-1:0]  in_data;

  // packet decode
  logic                       addressed;
  logic                       counter_addr;
  logic                       start_command;
  logic                       start_read;
  logic                       start_counter;
  logic [1:0]                 reply_status;
  logic [RING_DATA_BITS-1:0]  reply_data;

  rbp_sync2 #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (ring_clk),
    .d   ({core_ready, core_active, core_acknowledge}),
    .q   ({core_ready_sync, core_active_sync, core_acknowledge_sync})
  );

  // Input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_write  <= ring_in_write;
    in_status <= ring_in_status;
    in_node   <= ring_in_node;
    in_addr   <= ring_in_addr;
    in_data   <= ring_in_data;
  end

  assign crossing_busy = request || held || core_active_sync || core_acknowledge_sync || !core_ready_sync;

  // Packet decode
  assign addressed    = in_valid && in_node == '0 && in_status == STATUS_NONE;
  assign counter_addr = in_addr[RING_ADDR_BITS-1:5] == 7'b0000010 && in_addr[1:0] == 2'b00;

  always_comb begin
    reply_status  = STATUS_ERROR;
    reply_data    = in_data;
    start_command = 1'b0;
    start_read    = 1'b0;
    start_counter = 1'b0;
    if (counter_addr) begin
      if (!in_write) begin
        reply_status  = crossing_busy ? STATUS_BUSY : STATUS_DONE;
        start_counter = !crossing_busy;
      end
    end else begin
      case (in_addr)
        ADDR_ID: begin
          if (!in_write) begin
            reply_status = STATUS_DONE;
            reply_data   = NODE_ID;
          end
        end
        ADDR_QSEL: begin
          reply_status = STATUS_DONE;
          if (!in_write) begin
            reply_data = RING_DATA_BITS'(queue_select);
          end
        end
        ADDR_BASE_LO: begin
          reply_status = STATUS_DONE;
          if (!in_write) begin
            reply_data = base_low;
          end
        end
        ADDR_BASE_HI: begin
          reply_status = STATUS_DONE;
          if (!in_write) begin
            reply_data = {20'b0, size, 6'b0, base_high};
          end
        end
        ADDR_CMD: begin
          if (in_write) begin
            reply_status  = crossing_busy ? STATUS_BUSY : STATUS_DONE;
            start_command = !crossing_busy;
          end
        end
        ADDR_READ: begin
          if (in_write) begin
            reply_status = crossing_busy ? STATUS_BUSY : STATUS_DONE;
            start_read   = !crossing_busy;
          end
        end
        ADDR_RD_LO: begin
          if (!in_write) begin
            reply_status = STATUS_DONE;
            reply_data   = read_result_base[31:0];
          end
        end
        ADDR_RD_HI: begin
          if (!in_write) begin
            reply_status = STATUS_DONE;
            reply_data   = {read_result_valid, 14'b0, read_result_enabled, 4'b0, read_result_size, 6'b0,
                            read_result_base[BASE_BITS-1:32]};
          end
        end
        ADDR_RD_TAIL: begin
          if (!in_write) begin
            reply_status = STATUS_DONE;
            reply_data   = RING_DATA_BITS'(read_result_tail);
          end
        end
        ADDR_RD_HEAD: begin
          if (!in_write) begin
            reply_status = STATUS_DONE;
            reply_data   = RING_DATA_BITS'(read_result_head);
          end
        end
        ADDR_STATUS: begin
          if (!in_write) begin
            reply_status = STATUS_DONE;
            reply_data   = RING_DATA_BITS'(core_ready_sync);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queue_select <= '0;
      base_low     <= '0;
      base_high    <= '0;
      size         <= '0;
    end else if (addressed && in_write) begin
      if (in_addr == ADDR_QSEL) begin
        queue_select <= in_data[QUEUE_BITS-1:0];
      end
      if (in_addr == ADDR_BASE_LO) begin
        base_low <= in_data;
      end
      if (in_addr == ADDR_BASE_HI) begin
        base_high <= in_data[1:0];
        size      <= in_data[11:8];
      end
    end
  end

  // Crossing, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (addressed && (start_command || start_read || start_counter)) begin
      request <= 1'b1;
    end else if (request && (core_acknowledge_sync || !core_ready_sync)) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (addressed && (start_command || start_read || start_counter)) begin
      request_kind    <= start_counter ? KIND_COUNTER : (start_read ? KIND_READ : KIND_COMMAND);
      request_queue   <= queue_select;
      request_command <= start_command ? in_data[3:0] : 4'b0;
      request_size    <= size;
      request_base    <= {base_high, base_low};
      request_counter <= in_addr[4:2];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_result_valid <= 1'b0;
    end else if (addressed && start_read) begin
      read_result_valid <= 1'b0;
    end else if (request && core_acknowledge_sync && request_kind == KIND_READ) begin
      read_result_valid <= 1'b1;
    end
  end

  // The read result is cleared with the other ring-side registers, so a read
  // after a ring reset returns zero rather than an old context.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      {read_result_head, read_result_tail, read_result_base, read_result_size, read_result_enabled} <= '0;
    end else if (request && core_acknowledge_sync && request_kind == KIND_READ) begin
      {read_result_head, read_result_tail, read_result_base, read_result_size, read_result_enabled} <= return_data;
    end
  end

  // Held counter read
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held       <= 1'b0;
      held_ready <= 1'b0;
    end else begin
      if (addressed && start_counter) begin
        held <= 1'b1;
      end else if (held && request && core_acknowledge_sync) begin
        held_ready <= 1'b1;
      end else if (held && request && !core_ready_sync) begin
        held_ready <= 1'b1;
      end
      if (held_ready && !in_valid) begin
        held       <= 1'b0;
        held_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (addressed && start_counter) begin
      held_addr <= in_addr;
    end
    if (held && !held_ready && request) begin
      held_status <= core_acknowledge_sync ? STATUS_DONE : STATUS_BUSY;
      held_data   <= return_data[RING_DATA_BITS-1:0];
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid  <= 1'b0;
      ring_out_write  <= 1'b0;
      ring_out_status <= '0;
      ring_out_node   <= '0;
      ring_out_addr   <= '0;
      ring_out_data   <= '0;
    end else if (in_valid) begin
      ring_out_valid  <= !(addressed && start_counter);
      ring_out_write  <= in_write;
      ring_out_status <= addressed ? reply_status : in_status;
      ring_out_node   <= in_node;
      ring_out_addr   <= in_addr;
      ring_out_data   <= addressed ? reply_data : in_data;
    end else if (held_ready) begin
      ring_out_valid  <= 1'b1;
      ring_out_write  <= 1'b0;
      ring_out_status <= held_status;
      ring_out_node   <= '0;
      ring_out_addr   <= held_addr;
      ring_out_data   <= held_data;
    end else begin
      ring_out_valid  <= 1'b0;
    end
  end

  // Core side
  ring_core_side u_core_side (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .queue_ready            (queue_ready),
    .ready                  (core_ready),
    .request                (request),
    .request_kind           (request_kind),
    .request_queue          (request_queue),
    .request_command        (request_command),
    .request_size           (request_size),
    .request_base           (request_base),
    .request_counter        (request_counter),
    .active                 (core_active),
    .acknowledge            (core_acknowledge),
    .return_data            (return_data),
    .command_valid          (command_valid),
    .command_queue          (command_queue),
    .command_write_context  (command_write_context),
    .command_set_enable     (command_set_enable),
    .command_clear_enable   (command_clear_enable),
    .command_reset_pointers (command_reset_pointers),
    .command_read           (command_read),
    .command_size           (command_size),
    .command_base           (command_base),
    .command_done           (command_done),
    .read_valid             (read_valid),
    .read_enabled           (read_enabled),
    .read_size              (read_size),
    .read_base              (read_base),
    .read_tail              (read_tail),
    .read_head              (read_head),
    .events                 ({event_release, event_snoop_hit, event_snoop, event_abort,
                              event_tail_update, event_drop_length, event_drop_disabled, event_grant})
  );

endmodule
