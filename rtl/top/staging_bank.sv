// One staging bank: the data macros that hold its queues' partial tail lines,
// the index macro with each queue's staged line pointer and fill, and the
// two-cycle frame that merges a pop's bytes into a staged line. The bank reads
// on even edges and writes on odd ones. A merge two cycles after a write to the
// same queue takes its old line from the merge register, or from the new-tail
// register when that write was a spill, because the macro write lands after
// the read. A completing write joins the pop's new tail with a successor's
// held bytes in front of the record register, so its record covers the line.

module staging_bank
  import rbp_pkg::*;
#(
  parameter int BANKS = STAGING_BANKS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                frame_phase,

  // frame reservations of this bank
  input  logic                                frame_reserve_valid,
  input  logic                                frame_reserve_clear,
  input  logic [1:0]                          frame_reserve_port,
  input  logic [QUEUE_BITS-1:0]               frame_reserve_queue,
  input  logic                                frame_reserve_read,
  input  logic                                frame_reserve_write,
  input  logic                                frame_reserve_spill,
  input  logic [18:0]                         frame_reserve_index,
  input  logic                                frame_reserve_join,
  input  logic [1:0]                          frame_reserve_join_port,
  input  logic                                snoop_reserve_valid,
  input  logic [QUEUE_BITS-1:0]               snoop_reserve_queue,
  input  logic [LINE_POINTER_BITS-1:0]        snoop_reserve_line,

  // line records, after the top's input registers
  input  logic [3:0][LINE_BYTES-1:0]          line_mask,
  input  logic [3:0][LINE_BITS-1:0]           line_data,
  input  logic [3:0][8*SPILL_BYTES-1:0]       line_spill,
  input  logic [LINE_BITS-1:0]                held_line,

  output logic [LINE_BITS-1:0]                merge_line,
  output logic                                held_wanted,
  output logic                                held_take,
  output logic [1:0]                          held_take_port,
  output logic [1:0]                          held_take_owner,
  output logic                                clearing_done,

  // snoop result, in its response cycle less one
  output logic                                snoop_valid,
  output logic [QUEUE_BITS-1:0]               snoop_queue,
  output logic [LINE_POINTER_BITS-1:0]        snoop_line,
  output logic [LINE_POINTER_BITS-1:0]        snoop_staged_line,
  output logic [5:0]                          snoop_staged_fill,
  output logic [LINE_BITS-1:0]                snoop_data
);

  localparam int ENTRY_SHIFT   = $clog2(BANKS);
  localparam int ENTRY_BITS    = QUEUE_BITS - ENTRY_SHIFT;
  localparam int ROWS          = 4 / BANKS;
  localparam int INDEX_MACROS  = (BANKS == 1) ? 2 : 1;
  localparam int TABLE_DEPTH   = 8;
  localparam int SPILL_BITS    = 8 * SPILL_BYTES;
  localparam int HALF_BITS     = LINE_BITS / 2;
  localparam int INDEX_BITS    = 19;

  // Reservations arrive one cycle after the scheduler's decision. A pop's
  // frame is then the fourth read edge after the next one and a snoop's the
  // fifth.
  localparam logic [2:0] POP_EDGE_AHEAD   = 3'd4;
  localparam logic [2:0] SNOOP_EDGE_AHEAD = 3'd5;

  typedef struct packed {
    logic                          valid;
    logic                          snoop;
    logic                          clear;
    logic                          capture_phase;
    logic                          late;
    logic [1:0]                    port;
    logic [QUEUE_BITS-1:0]         queue;
    logic                          read;
    logic                          write;
    logic                          spill;
    logic                          joins;
    logic [1:0]                    join_port;
    logic [INDEX_BITS-1:0]         info;
  } frame_t;

  function automatic logic [ENTRY_BITS-1:0] entry_of(input logic [QUEUE_BITS-1:0] queue);
    return queue[QUEUE_BITS-1:ENTRY_SHIFT];
  endfunction

  function automatic int unsigned row_of(input logic [QUEUE_BITS-1:0] queue);
    logic [ENTRY_BITS-1:0] entry;

    entry = entry_of(queue);
    return (ROWS == 1) ? 0 : int'(entry) >> 6;
  endfunction

  function automatic int unsigned index_macro_of(input logic [QUEUE_BITS-1:0] queue);
    logic [ENTRY_BITS-1:0] entry;

    entry = entry_of(queue);
    return (INDEX_MACROS == 1) ? 0 : int'(entry) >> 7;
  endfunction

  function automatic logic [5:0] data_address_of(input logic [QUEUE_BITS-1:0] queue);
    logic [7:0] entry;

    entry = 8'(entry_of(queue));
    return entry[5:0];
  endfunction

  function automatic logic [6:0] index_address_of(input logic [QUEUE_BITS-1:0] queue);
    logic [7:0] entry;

    entry = 8'(entry_of(queue));
    return entry[6:0];
  endfunction

  // reservation table, one entry per read edge
  frame_t [TABLE_DEPTH-1:0]        frames;
  logic [2:0]                      next_index;
  frame_t                          next_frame;
  logic                            capture;
  logic                            capture_slot;

  // frame pipeline
  frame_t                          request;
  logic                            request_slot;
  frame_t                          stage1;
  logic                            stage1_slot;
  frame_t                          stage2;
  logic                            stage2_slot;
  logic                            stage2_bypass;
  logic                            stage2_bypass_spill;
  frame_t                          stage3;

  // wide registers
  logic [1:0][LINE_BYTES-1:0]      record_mask;
  logic [1:0][LINE_BITS-1:0]       record_data;
  logic [1:0][SPILL_BITS-1:0]      record_spill;
  logic [LINE_BITS-1:0]            sram_line;
  logic [INDEX_BITS-1:0]           sram_index;
  logic [LINE_BITS-1:0]            merge_register;
  logic [SPILL_BITS-1:0]           new_tail_register;
  logic [LINE_BITS-1:0]            merged;
  logic [LINE_BITS-1:0]            write_line;

  // clearing after reset
  logic                            clearing;
  logic [6:0]                      clear_address;

  // macros
  logic [ROWS-1:0]                 data_enable;
  logic                            data_write;
  logic [5:0]                      data_address;
  logic [ROWS-1:0][LINE_BITS-1:0]  data_read;
  logic [INDEX_MACROS-1:0]         index_enable;
  logic                            index_write;
  logic [6:0]                      index_address;
  logic [63:0]                     index_write_data;
  logic [INDEX_MACROS-1:0][63:0]   index_read;

  // reservations in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        frames[i].valid <= 1'b0;
      end
      next_index <= 3'd0;
    end else begin
      if (frame_phase) begin
        frames[next_index].valid <= 1'b0;
      end

      if (frame_reserve_valid) begin
        frames[next_index + POP_EDGE_AHEAD] <= '{
          valid:         1'b1,
          snoop:         1'b0,
          clear:         frame_reserve_clear,
          capture_phase: frame_phase,
          late:          1'b0,
          port:          frame_reserve_port,
          queue:         frame_reserve_queue,
          read:          frame_reserve_read,
          write:         frame_reserve_write,
          spill:         frame_reserve_spill,
          joins:         frame_reserve_join,
          join_port:     frame_reserve_join_port,
          info:          frame_reserve_index
        };
      end

      // The snoop's response leaves 16 cycles after it was taken, which is two
      // cycles after its read edge or three when frame_phase is high now.
      if (snoop_reserve_valid) begin
        frames[next_index + SNOOP_EDGE_AHEAD] <= '{
          valid:         1'b1,
          snoop:         1'b1,
          clear:         1'b0,
          capture_phase: 1'b0,
          late:          frame_phase,
          port:          2'd0,
          queue:         snoop_reserve_queue,
          read:          1'b0,
          write:         1'b0,
          spill:         1'b0,
          joins:         1'b0,
          join_port:     2'd0,
          info:          INDEX_BITS'(snoop_reserve_line)
        };
      end

      next_index <= next_index + {2'b00, frame_phase};
    end
  end

  // A pop's record reaches the top's input register one cycle before its read
  // edge, or two when the read falls at pop+9, and is captured at that edge
  // into the record register of the frame's parity.
  assign next_frame   = frames[next_index];
  assign capture      = next_frame.valid && !next_frame.snoop && !next_frame.clear
                     && (next_frame.capture_phase == frame_phase);
  assign capture_slot = next_index[0];

  // record join: the own record where its mask is set, the held bytes elsewhere
  logic [LINE_BYTES-1:0]  capture_mask;
  logic [LINE_BITS-1:0]   capture_data;

  always_comb begin
    for (int i = 0; i < LINE_BYTES; i++) begin
      logic own;

      own                    = line_mask[next_frame.port][i];
      capture_mask[i]        = own || next_frame.joins;
      capture_data[8*i +: 8] = (own || !next_frame.joins) ? line_data[next_frame.port][8*i +: 8] : held_line[8*i +: 8];
    end
  end

  assign held_wanted     = next_frame.valid && next_frame.joins;
  assign held_take       = capture && next_frame.joins;
  assign held_take_port  = next_frame.join_port;
  assign held_take_owner = next_frame.port;

  for (genvar k = 0; k < 2; k++) begin : g_record
    logic                   gated_clk;
    logic [LINE_BYTES-1:0]  mask_register;
    logic [LINE_BITS-1:0]   data_register;
    logic [SPILL_BITS-1:0]  spill_register;

    rbp_icg u_icg (
      .clk         (clk),
      .enable      (capture && (capture_slot == 1'(k))),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      mask_register  <= capture_mask;
      data_register  <= capture_data;
      spill_register <= line_spill[next_frame.port];
    end

    assign record_mask[k]  = mask_register;
    assign record_data[k]  = data_register;
    assign record_spill[k] = spill_register;
  end

  // frame control, each stage held for two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request.valid <= 1'b0;
      stage1.valid  <= 1'b0;
      stage2.valid  <= 1'b0;
      stage3.valid  <= 1'b0;
    end else if (frame_phase) begin
      stage1      <= request;
      stage1_slot <= request_slot;
      stage3      <= stage2;
    end else begin
      request      <= next_frame;
      request_slot <= next_index[0];
      stage2       <= stage1;
      stage2_slot  <= stage1_slot;

      // the previous frame of this bank is in stage 3 now
      stage2_bypass       <= stage1.read && stage3.valid && !stage3.snoop && !stage3.clear
                          && stage3.write && (stage3.queue == stage1.queue);
      stage2_bypass_spill <= stage3.spill;
    end
  end

  // The merge loop: merge or new-tail register, bypass mux, byte merge, merge
  // register. Nothing else may sit in it, so hold repair goes on the macro
  // write data below, after the branch.
  always_comb begin
    for (int i = 0; i < LINE_BYTES; i++) begin
      logic [7:0] old_byte;

      if (stage2_bypass) begin
        old_byte = (stage2_bypass_spill && (i < SPILL_BYTES)) ? new_tail_register[8*i +: 8] : merge_register[8*i +: 8];
      end else begin
        old_byte = sram_line[8*i +: 8];
      end
      merged[8*i +: 8] = record_mask[stage2_slot][i] ? record_data[stage2_slot][8*i +: 8] : old_byte;
    end
  end

  logic merge_clk;
  logic new_tail_clk;
  logic sram_line_clk;

  rbp_icg u_merge_icg (
    .clk         (clk),
    .enable      (frame_phase && stage2.valid && !stage2.snoop && !stage2.clear),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  rbp_icg u_new_tail_icg (
    .clk         (clk),
    .enable      (frame_phase && stage2.valid && !stage2.snoop && !stage2.clear && stage2.spill),
    .test_enable (test_mode),
    .gated_clk   (new_tail_clk)
  );

  rbp_icg u_sram_line_icg (
    .clk         (clk),
    .enable      (!frame_phase && stage1.valid && (stage1.read || stage1.snoop)),
    .test_enable (test_mode),
    .gated_clk   (sram_line_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_register <= merged;
  end

  always_ff @(posedge new_tail_clk) begin
    new_tail_register <= record_spill[stage2_slot];
  end

  always_ff @(posedge sram_line_clk) begin
    sram_line <= data_read[row_of(stage1.queue)];
  end

  always_ff @(posedge clk) begin
    if (!frame_phase && stage1.valid && stage1.snoop) begin
      sram_index <= index_read[index_macro_of(stage1.queue)][INDEX_BITS-1:0];
    end
  end

  assign merge_line = merge_register;

  // macro inputs: reads before even edges, writes before odd edges
  assign write_line = stage3.spill ? LINE_BITS'(new_tail_register) : merge_register;

  always_comb begin
    data_enable      = '0;
    index_enable     = '0;
    data_write       = 1'b0;
    index_write      = 1'b0;
    data_address     = data_address_of(stage3.queue);
    index_address    = index_address_of(stage3.queue);
    index_write_data = 64'(stage3.clear ? INDEX_BITS'(0) : stage3.info);

    if (clearing) begin
      index_enable     = '1;
      index_write      = 1'b1;
      index_address    = clear_address;
      index_write_data = 64'd0;
    end else if (frame_phase) begin
      data_address  = data_address_of(request.queue);
      index_address = index_address_of(request.queue);
      if (request.valid && (request.read || request.snoop)) begin
        data_enable[row_of(request.queue)] = 1'b1;
      end
      if (request.valid && request.snoop) begin
        index_enable[index_macro_of(request.queue)] = 1'b1;
      end
    end else begin
      data_write  = 1'b1;
      index_write = 1'b1;
      if (stage3.valid && !stage3.snoop && !stage3.clear && stage3.write) begin
        data_enable[row_of(stage3.queue)] = 1'b1;
      end
      if (stage3.valid && !stage3.snoop) begin
        index_enable[index_macro_of(stage3.queue)] = 1'b1;
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    rbp_sram_64x256 u_left (
      .clk        (clk),
      .enable     (data_enable[r]),
      .write      (data_write),
      .addr       (data_address),
      .write_data (write_line[HALF_BITS-1:0]),
      .read_data  (data_read[r][HALF_BITS-1:0])
    );

    rbp_sram_64x256 u_right (
      .clk        (clk),
      .enable     (data_enable[r]),
      .write      (data_write),
      .addr       (data_address),
      .write_data (write_line[LINE_BITS-1:HALF_BITS]),
      .read_data  (data_read[r][LINE_BITS-1:HALF_BITS])
    );
  end

  for (genvar m = 0; m < INDEX_MACROS; m++) begin : g_index
    rbp_sram_128x64 u_index (
      .clk        (clk),
      .enable     (index_enable[m]),
      .write      (index_write),
      .addr       (index_address),
      .write_data (index_write_data),
      .read_data  (index_read[m])
    );
  end

  // index clearing after reset, every entry of every index macro in parallel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= 7'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'h7f) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clearing_done = !clearing;

  // Snoop result, in the cycle after the read when on time or the next when
  // late. The flag is registered to keep frame_phase out of the response path.
  logic snoop_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_due <= 1'b0;
    end else if (frame_phase) begin
      snoop_due <= stage2.valid && stage2.snoop && stage2.late;
    end else begin
      snoop_due <= stage1.valid && stage1.snoop && !stage1.late;
    end
  end

  assign snoop_valid       = snoop_due;
  assign snoop_queue       = stage2.queue;
  assign snoop_line        = stage2.info[LINE_POINTER_BITS-1:0];
  assign snoop_staged_line = sram_index[LINE_POINTER_BITS-1:0];
  assign snoop_staged_fill = sram_index[INDEX_BITS-1:LINE_POINTER_BITS];
  assign snoop_data        = sram_line;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    frame_reserve_valid |-> !frames[next_index + POP_EDGE_AHEAD].valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    snoop_reserve_valid |-> !frames[next_index + SNOOP_EDGE_AHEAD].valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !frame_reserve_valid && !snoop_reserve_valid);

endmodule
