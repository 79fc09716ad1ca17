// Slot allocator. Every second cycle one request of the four ports, or one
// ring context command, enters a four-stage pipeline: arbitrate, read the
// context, tail and head, check the space, then write the tail or context.
// Reads fall on one parity of edges and writes on the other, and the next
// slot takes a value written by this one from its write stage, because the
// macro write lands after that slot's read. A request that fails the space
// check holds its queue against the other ports until it is answered.

module slot_allocator
  import rbp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                queue_ready,

  // requests from the partitions, after the input registers
  input  logic [3:0]                          alloc_req_valid,
  input  logic [3:0][QUEUE_BITS-1:0]          alloc_req_queue,
  input  logic [3:0][LENGTH_BITS-1:0]         alloc_req_length,

  // responses to the partitions
  output logic [3:0]                          alloc_rsp_valid,
  output logic [3:0]                          alloc_rsp_grant,
  output logic [3:0][5:0]                     alloc_rsp_offset,

  // grant record to the pop scheduler
  output logic                                grant_valid,
  output logic [1:0]                          grant_port,
  output logic [QUEUE_BITS-1:0]               grant_queue,
  output logic [POINTER_BITS-1:0]             grant_tail,
  output logic [LENGTH_BITS-1:0]              grant_length,
  output logic [SIZE_BITS-1:0]                grant_size,
  output logic [BASE_BITS-1:0]                grant_base,

  // staged fill clearing
  output logic                                clear_valid,
  output logic [QUEUE_BITS-1:0]               clear_queue,
  input  logic                                clear_ready,

  // ring context commands and reads
  input  logic                                command_valid,
  input  logic [QUEUE_BITS-1:0]               command_queue,
  input  logic                                command_write_context,
  input  logic                                command_set_enable,
  input  logic                                command_clear_enable,
  input  logic                                command_reset_pointers,
  input  logic                                command_read,
  input  logic [SIZE_BITS-1:0]                command_size,
  input  logic [BASE_BITS-1:0]                command_base,
  output logic                                command_done,
  output logic                                read_valid,
  output logic                                read_enabled,
  output logic [SIZE_BITS-1:0]                read_size,
  output logic [BASE_BITS-1:0]                read_base,
  output logic [POINTER_BITS-1:0]             read_tail,
  output logic [POINTER_BITS-1:0]             read_head,

  // counter events
  output logic                                event_grant,
  output logic                                event_drop_disabled,
  output logic                                event_drop_length,

  // queue context
  output logic                                context_read,
  output logic [QUEUE_BITS-1:0]               context_read_queue,
  input  logic                                context_enabled,
  input  logic [SIZE_BITS-1:0]                context_size,
  input  logic [BASE_BITS-1:0]                context_base,
  input  logic [POINTER_BITS-1:0]             context_tail,
  output logic [QUEUE_BITS-1:0]               context_write_queue,
  output logic                                context_write,
  output logic                                context_write_enabled,
  output logic [SIZE_BITS-1:0]                context_write_size,
  output logic [BASE_BITS-1:0]                context_write_base,
  output logic                                tail_write,
  output logic [POINTER_BITS-1:0]             tail_write_value,

  // free space
  output logic                                head_read,
  output logic                                head_clear,
  output logic [QUEUE_BITS-1:0]               head_queue,
  input  logic [POINTER_BITS-1:0]             head_value
);

  localparam int PORTS = 4;
  localparam int CAPACITY_BITS = POINTER_BITS + 1;
  localparam logic [SIZE_BITS-1:0] LARGEST_SIZE = SIZE_BITS'(12);

  // A port's request is ignored for this many cycles after its response
  // leaves, until the partition's answer to it has come back through the
  // partition's input and output registers and the top's input register.
  localparam logic [1:0] RESPONSE_BLANK = 2'd3;

  // slot timing, ports and holds
  logic                              phase;
  logic [1:0]                        last_port;
  logic [PORTS-1:0]                  port_selected;
  logic [PORTS-1:0][1:0]             port_blank;
  logic [PORTS-1:0]                  hold_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]  hold_queue;
  logic                              command_served;
  logic                              clear_hold;

  // arbitration
  logic [PORTS-1:0]                  blocked;
  logic [PORTS-1:0]                  eligible;
  logic                              pick_command;
  logic                              pick_port;
  logic [1:0]                        chosen_port;

  // pipeline stages
  logic                              s1_valid;
  logic                              s1_command;
  logic [1:0]                        s1_port;
  logic [QUEUE_BITS-1:0]             s1_queue;
  logic [LENGTH_BITS-1:0]            s1_length;

  logic                              s2_valid;
  logic                              s2_command;
  logic [1:0]                        s2_port;
  logic [QUEUE_BITS-1:0]             s2_queue;
  logic [LENGTH_BITS-1:0]            s2_length;
  logic [LENGTH_BITS:0]              s2_length_limit;
  logic                              s2_same_queue;

  logic                              s3_valid;
  logic                              s3_command;
  logic [1:0]                        s3_port;
  logic [QUEUE_BITS-1:0]             s3_queue;
  logic [LENGTH_BITS-1:0]            s3_length;
  logic [LENGTH_BITS:0]              s3_length_limit;
  logic [POINTER_BITS-1:0]           s3_tail;
  logic [POINTER_BITS-1:0]           s3_head;
  logic [POINTER_BITS-1:0]           s3_occupied;
  logic                              s3_enabled;
  logic [SIZE_BITS-1:0]              s3_size;
  logic [BASE_BITS-1:0]              s3_base;

  logic                              s4_valid;
  logic [QUEUE_BITS-1:0]             s4_queue;
  logic                              s4_tail_write;
  logic [POINTER_BITS-1:0]           s4_tail;
  logic                              s4_context_write;
  logic                              s4_enabled;
  logic [SIZE_BITS-1:0]              s4_size;
  logic [BASE_BITS-1:0]              s4_base;

  // data stage values
  logic                              tail_bypass;
  logic                              context_bypass;
  logic [POINTER_BITS-1:0]           tail_now;
  logic                              enabled_now;
  logic [SIZE_BITS-1:0]              size_now;
  logic [BASE_BITS-1:0]              base_now;

  // decision
  logic [CAPACITY_BITS-1:0]          capacity;
  logic [4:0]                        size_shift;
  logic [CAPACITY_BITS-1:0]          needed;
  logic                              passed;
  logic                              too_long;
  logic                              fits;
  logic                              decide_request;
  logic                              decide_grant;
  logic                              decide_drop_disabled;
  logic                              decide_drop_length;
  logic                              decide_hold;
  logic                              decide_respond;
  logic                              decide_reset;
  logic                              decide_context;
  logic [SIZE_BITS-1:0]              clamped_size;

  // Slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Arbitration
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      blocked[p] = 1'b0;
      for (int r = 0; r < PORTS; r++) begin
        if (r != p && hold_valid[r] && hold_queue[r] == alloc_req_queue[p]) begin
          blocked[p] = 1'b1;
        end
      end
      eligible[p] = alloc_req_valid[p] && !port_selected[p] && port_blank[p] == 2'd0 && !blocked[p];
    end
  end

  assign pick_command = !phase && queue_ready && command_valid && !command_served && !clear_hold;
  assign pick_port    = !phase && queue_ready && !clear_hold && !pick_command && (|eligible);

  always_comb begin
    chosen_port = last_port;
    for (int i = PORTS; i >= 1; i--) begin
      if (eligible[2'(last_port + i)]) begin
        chosen_port = 2'(last_port + i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
    end else if (pick_port) begin
      last_port <= chosen_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_served <= 1'b0;
    end else if (pick_command) begin
      command_served <= 1'b1;
    end else if (!command_valid) begin
      command_served <= 1'b0;
    end
  end

  // Stage 1: read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_command || pick_port;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_command || pick_port) begin
      s1_command <= pick_command;
      s1_port    <= chosen_port;
      s1_queue   <= pick_command ? command_queue : alloc_req_queue[chosen_port];
      s1_length  <= alloc_req_length[chosen_port];
    end
  end

  assign context_read       = s1_valid;
  assign context_read_queue = s1_queue;
  assign head_read          = s1_valid && !(s1_command && command_reset_pointers);
  assign head_clear         = s1_valid && s1_command && command_reset_pointers;
  assign head_queue         = s1_queue;

  // Stage 2: macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_command      <= s1_command;
      s2_port         <= s1_port;
      s2_queue        <= s1_queue;
      s2_length       <= s1_length;
      s2_length_limit <= {1'b0, s1_length} + (LENGTH_BITS + 1)'(LINE_BYTES - 1);
    end
  end

  // The previous slot writes its tail and context one edge after this slot
  // read them, so a match on the queue takes the values from its stage 4.
  // The queues are compared a stage early to keep the compare off the path
  // from the macro outputs.
  always_ff @(posedge clk) begin
    s2_same_queue <= s1_queue == s3_queue;
  end

  assign tail_bypass    = s4_valid && s4_tail_write && s2_same_queue;
  assign context_bypass = s4_valid && s4_context_write && s2_same_queue;
  assign tail_now       = tail_bypass ? s4_tail : context_tail;
  assign enabled_now    = context_bypass ? s4_enabled : context_enabled;
  assign size_now       = context_bypass ? s4_size : context_size;
  assign base_now       = context_bypass ? s4_base : context_base;

  // Stage 3: decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_command      <= s2_command;
      s3_port         <= s2_port;
      s3_queue        <= s2_queue;
      s3_length       <= s2_length;
      s3_length_limit <= s2_length_limit;
      s3_tail         <= tail_now;
      s3_head         <= head_value;
      s3_occupied     <= tail_now - head_value;
      s3_enabled      <= enabled_now;
      s3_size         <= size_now;
      s3_base         <= base_now;
    end
  end

  assign size_shift = {1'b0, s3_size} + 5'd6;
  assign capacity   = CAPACITY_BITS'(1) << size_shift;
  assign needed     = {1'b0, s3_occupied} + CAPACITY_BITS'(s3_length);

  assign too_long = (s3_length_limit >> size_shift) != '0;
  assign fits     = needed <= capacity;

  always_comb begin
    passed = 1'b0;
    for (int r = 0; r < PORTS; r++) begin
      if (r[1:0] != s3_port && hold_valid[r] && hold_queue[r] == s3_queue) begin
        passed = 1'b1;
      end
    end
  end

  assign decide_request       = s3_valid && !s3_command && !passed;
  assign decide_drop_disabled = decide_request && !s3_enabled;
  assign decide_drop_length   = decide_request && s3_enabled && too_long;
  assign decide_grant         = decide_request && s3_enabled && !too_long && fits;
  assign decide_hold          = decide_request && s3_enabled && !too_long && !fits;
  assign decide_respond       = decide_drop_disabled || decide_drop_length || decide_grant;
  assign decide_reset         = s3_valid && s3_command && command_reset_pointers;
  assign decide_context       = s3_valid && s3_command &&
                                (command_write_context || command_set_enable || command_clear_enable);
  assign clamped_size         = command_size > LARGEST_SIZE ? LARGEST_SIZE : command_size;

  // Stage 4: write edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid         <= 1'b0;
      s4_tail_write    <= 1'b0;
      s4_context_write <= 1'b0;
    end else begin
      s4_valid         <= s3_valid;
      s4_tail_write    <= decide_grant || decide_reset;
      s4_context_write <= decide_context;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_queue   <= s3_queue;
      s4_tail    <= s3_tail + POINTER_BITS'(s3_length);
      s4_enabled <= s3_enabled;
      s4_size    <= s3_size;
      s4_base    <= s3_base;
      if (s3_command) begin
        s4_tail <= '0;
        if (command_set_enable) begin
          s4_enabled <= 1'b1;
        end
        if (command_clear_enable) begin
          s4_enabled <= 1'b0;
        end
        if (command_write_context) begin
          s4_size <= clamped_size;
          s4_base <= command_base;
        end
      end
    end
  end

  assign context_write_queue   = s4_queue;
  assign context_write         = s4_context_write;
  assign context_write_enabled = s4_enabled;
  assign context_write_size    = s4_size;
  assign context_write_base    = s4_base;
  assign tail_write            = s4_tail_write;
  assign tail_write_value      = s4_tail;

  // Port state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_selected <= '0;
      port_blank    <= '0;
      hold_valid    <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_blank[p] != 2'd0) begin
          port_blank[p] <= port_blank[p] - 2'd1;
        end
        if (pick_port && chosen_port == p[1:0]) begin
          port_selected[p] <= 1'b1;
        end
        if (s3_valid && !s3_command && s3_port == p[1:0]) begin
          port_selected[p] <= 1'b0;
          if (decide_respond) begin
            port_blank[p] <= RESPONSE_BLANK;
            hold_valid[p] <= 1'b0;
          end
          if (decide_hold) begin
            hold_valid[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_hold) begin
      hold_queue[s3_port] <= s3_queue;
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_rsp_valid <= '0;
      alloc_rsp_grant <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        alloc_rsp_valid[p] <= decide_respond && s3_port == p[1:0];
        if (decide_respond && s3_port == p[1:0]) begin
          alloc_rsp_grant[p] <= decide_grant;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (decide_respond && s3_port == p[1:0]) begin
        alloc_rsp_offset[p] <= s3_tail[5:0];
      end
    end
  end

  // Grant record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= decide_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_grant) begin
      grant_port   <= s3_port;
      grant_queue  <= s3_queue;
      grant_tail   <= s3_tail;
      grant_length <= s3_length;
      grant_size   <= s3_size;
      grant_base   <= s3_base;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_grant         <= 1'b0;
      event_drop_disabled <= 1'b0;
      event_drop_length   <= 1'b0;
    end else begin
      event_grant         <= decide_grant;
      event_drop_disabled <= decide_drop_disabled;
      event_drop_length   <= decide_drop_length;
    end
  end

  // Ring command completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      command_done <= s3_valid && s3_command && !command_read;
      read_valid   <= s3_valid && s3_command && command_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_command && command_read) begin
      read_enabled <= s3_enabled;
      read_size    <= s3_size;
      read_base    <= s3_base;
      read_tail    <= s3_tail;
      read_head    <= s3_head;
    end
  end

  // Grants pause from the selection of a reset-pointers command until the
  // staging cache has taken its clear, so that no later grant can merge into
  // the line before it is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_hold  <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      if (pick_command && command_reset_pointers) begin
        clear_hold <= 1'b1;
      end
      if (decide_reset) begin
        clear_valid <= 1'b1;
      end
      if (clear_valid && clear_ready) begin
        clear_valid <= 1'b0;
        clear_hold  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_reset) begin
      clear_queue <= s3_queue;
    end
  end

  // Invariants
  for (genvar p = 0; p < PORTS; p++) begin : g_hold_unique
    for (genvar r = p + 1; r < PORTS; r++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(hold_valid[p] && hold_valid[r] && hold_queue[p] == hold_queue[r]));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (s3_valid && !s3_command) |->
      (alloc_req_valid[s3_port] && alloc_req_queue[s3_port] == s3_queue &&
       alloc_req_length[s3_port] == s3_length));

  assert property (@(posedge clk) disable iff (!rst_n)
    decide_grant |-> (needed <= capacity && CAPACITY_BITS'(s3_length) + CAPACITY_BITS'(LINE_BYTES) <= capacity));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_valid && s4_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    (command_valid && command_read) |->
      !(command_write_context || command_set_enable || command_clear_enable || command_reset_pointers));

endmodule
