// Free-space tracker. Each queue's released head pointer sits in the head
// macro behind a four-entry release buffer, in which a later release to a queue
// replaces the earlier one, and the buffer drains into the macro in cycles the
// allocator leaves free. An allocator read looks through the buffer and the
// capture register, so it gets the newest head taken before its read edge.

module free_space
  import rbp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         queue_ready,
  output logic                         head_ready,

  input  logic                         mesh_rel_valid,
  input  logic [QUEUE_BITS-1:0]        mesh_rel_queue,
  input  logic [LINE_POINTER_BITS-1:0] mesh_rel_head,
  output logic                         mesh_rel_ready,
  output logic                         event_release,

  input  logic                         head_read,
  input  logic                         head_clear,
  input  logic [QUEUE_BITS-1:0]        head_queue,
  output logic [POINTER_BITS-1:0]      head_value
);

  localparam int ENTRIES = 4;

  logic                         clearing;
  logic [QUEUE_BITS-1:0]        clear_queue;

  logic                         capture_valid;
  logic [QUEUE_BITS-1:0]        capture_queue;
  logic [LINE_POINTER_BITS-1:0] capture_line;

  logic [ENTRIES-1:0]                              entry_valid;
  logic [ENTRIES-1:0][QUEUE_BITS-1:0]              entry_queue;
  logic [ENTRIES-1:0][LINE_POINTER_BITS-1:0]       entry_line;

  logic                         lookup_hit;
  logic [LINE_POINTER_BITS-1:0] lookup_line;

  logic                         macro_busy;
  logic                         mesh_taken;
  logic                         capture_killed;
  logic [ENTRIES-1:0]           entry_killed;
  logic [ENTRIES-1:0]           entry_match;
  logic [ENTRIES-1:0]           entry_lookup;
  logic                         capture_lookup;
  logic                         merge;
  logic [$clog2(ENTRIES)-1:0]   merge_index;
  logic                         free_found;
  logic [$clog2(ENTRIES)-1:0]   free_index;
  logic                         drain;
  logic [$clog2(ENTRIES)-1:0]   drain_index;
  logic [ENTRIES-1:0]           entry_valid_next;
  logic [$clog2(ENTRIES):0]     occupancy_next;

  logic                         macro_enable;
  logic                         macro_write;
  logic [QUEUE_BITS-1:0]        macro_addr;
  logic [31:0]                  macro_write_data;
  logic [31:0]                  macro_read_data;

  // Head clearing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_queue <= '0;
      head_ready  <= 1'b0;
    end else if (clearing) begin
      clear_queue <= clear_queue + 1'b1;
      if (clear_queue == QUEUE_BITS'(QUEUES - 1)) begin
        clearing   <= 1'b0;
        head_ready <= 1'b1;
      end
    end
  end

  // Capture
  assign mesh_taken = mesh_rel_valid && mesh_rel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= mesh_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_taken) begin
      capture_queue <= mesh_rel_queue;
      capture_line  <= mesh_rel_head;
    end
  end

  assign event_release = capture_valid;

  // Buffer control
  assign macro_busy = head_read || head_clear;

  always_comb begin
    capture_killed = head_clear && capture_valid && capture_queue == head_queue;
    capture_lookup = capture_valid && capture_queue == head_queue;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_killed[i] = head_clear && entry_valid[i] && entry_queue[i] == head_queue;
      entry_lookup[i] = entry_valid[i] && entry_queue[i] == head_queue;
    end
  end

  always_comb begin
    drain       = 1'b0;
    drain_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i]) begin
        drain       = !macro_busy && !clearing;
        drain_index = i[$clog2(ENTRIES)-1:0];
      end
    end
  end

  // A release that meets its queue's entry in the cycle the entry drains takes a
  // free entry instead, so the newer head is written after the older one.
  always_comb begin
    merge       = 1'b0;
    merge_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] && entry_queue[i] == capture_queue &&
                       !(drain && drain_index == i[$clog2(ENTRIES)-1:0]);
      if (entry_match[i]) begin
        merge       = 1'b1;
        merge_index = i[$clog2(ENTRIES)-1:0];
      end
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = i[$clog2(ENTRIES)-1:0];
      end
    end
  end

  always_comb begin
    entry_valid_next = entry_valid & ~entry_killed;
    if (drain) begin
      entry_valid_next[drain_index] = 1'b0;
    end
    if (capture_valid && !capture_killed && !merge) begin
      entry_valid_next[free_index] = 1'b1;
    end
  end

  always_comb begin
    occupancy_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupancy_next = occupancy_next + entry_valid_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && !capture_killed) begin
      if (merge) begin
        entry_line[merge_index] <= capture_line;
      end else begin
        entry_queue[free_index] <= capture_queue;
        entry_line[free_index]  <= capture_line;
      end
    end
  end

  // A release taken in this cycle enters the buffer two edges later, so the
  // ready for the next cycle leaves room for it and for the one captured now.
  logic release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ready <= 1'b0;
    end else if (clearing || !queue_ready) begin
      release_ready <= 1'b0;
    end else if (mesh_taken) begin
      release_ready <= occupancy_next <= ($clog2(ENTRIES) + 1)'(ENTRIES - 2);
    end else begin
      release_ready <= occupancy_next <= ($clog2(ENTRIES) + 1)'(ENTRIES - 1);
    end
  end

  // The synchronised reset clears ready at once, as for snoops, so that no
  // release is taken at the first edge of a core reset.
  assign mesh_rel_ready = release_ready && rst_n;

  // Read-through
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
    end else if (head_read) begin
      lookup_hit <= capture_lookup || (|entry_lookup);
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      lookup_line <= capture_line;
      if (!capture_lookup) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (entry_lookup[i]) begin
            lookup_line <= entry_line[i];
          end
        end
      end
    end
  end

  assign head_value = lookup_hit ? {lookup_line, 6'b0} : macro_read_data[POINTER_BITS-1:0];

  // Head macro
  assign macro_enable = clearing || macro_busy || drain;
  assign macro_write  = clearing || head_clear || drain;

  always_comb begin
    macro_addr       = entry_queue[drain_index];
    macro_write_data = '0;
    if (clearing) begin
      macro_addr = clear_queue;
    end else if (macro_busy) begin
      macro_addr = head_queue;
    end else begin
      macro_write_data[POINTER_BITS-1:0] = {entry_line[drain_index], 6'b0};
    end
  end

  rbp_sram_256x32 u_head_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .addr       (macro_addr),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // Buffer invariants
  for (genvar i = 0; i < ENTRIES; i++) begin : g_unique
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(entry_valid[i] && entry_valid[j] && entry_queue[i] == entry_queue[j]));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (capture_valid && !capture_killed && !merge) |-> free_found);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(head_read && head_clear));

endmodule
