// The line assembler gathers a message's bytes into its current line and gives one record for every
// pop. The record holds the line when this pop completes it, or the partial line on the message's last
// pop, and is empty otherwise. Bytes that a last pop carries past a completed line go out as spill,
// while those of any other pop start the next line.

module line_assembler
  import rbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   rotated_valid,
  input  logic [LINE_BITS-1:0]   rotated_data,
  input  logic [LINE_BYTES-1:0]  rotated_current_mask,
  input  logic [SPILL_BYTES-1:0] rotated_next_mask,
  input  logic                   rotated_last,
  input  logic                   rotated_abort,

  output logic                   record_valid,
  output logic                   record_abort,
  output logic [LINE_BYTES-1:0]  record_mask,
  output logic [LINE_BITS-1:0]   record_data,
  output logic [8*SPILL_BYTES-1:0] record_spill
);

  function automatic logic [LINE_BITS-1:0] byte_enables(input logic [LINE_BYTES-1:0] mask);
    logic [LINE_BITS-1:0] bits;
    for (int b = 0; b < LINE_BYTES; b++) begin
      bits[8*b +: 8] = {8{mask[b]}};
    end
    return bits;
  endfunction

  logic [LINE_BYTES-1:0]    partial_mask;
  logic [LINE_BITS-1:0]     partial_data;
  logic [LINE_BYTES-1:0]    merged_mask;
  logic [LINE_BITS-1:0]     merged_data;
  logic [8*SPILL_BYTES-1:0] next_data;
  logic                     completes;
  logic                     emit;
  logic                     spill;

  assign completes   = rotated_current_mask[LINE_BYTES-1];
  assign emit        = rotated_valid && (completes || rotated_last);
  assign spill       = rotated_valid && completes && rotated_last;
  assign merged_mask = partial_mask | rotated_current_mask;
  assign merged_data = partial_data | (rotated_data & byte_enables(rotated_current_mask));

  always_comb begin
    for (int b = 0; b < SPILL_BYTES; b++) begin
      next_data[8*b +: 8] = rotated_next_mask[b] ? rotated_data[8*b +: 8] : 8'h00;
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_abort <= 1'b0;
      record_mask  <= '0;
    end else begin
      record_valid <= rotated_valid;
      record_abort <= rotated_valid && rotated_abort;
      record_mask  <= emit ? merged_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    record_data  <= emit ? merged_data : '0;
    record_spill <= spill ? next_data : '0;
  end

  // The partial line must be empty between messages, so it is cleared on reset as well as by a last pop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_mask <= '0;
      partial_data <= '0;
    end else if (rotated_valid) begin
      if (completes && !rotated_last) begin
        partial_mask <= {{(LINE_BYTES-SPILL_BYTES){1'b0}}, rotated_next_mask};
        partial_data <= {{(LINE_BITS-8*SPILL_BYTES){1'b0}}, next_data};
      end else if (rotated_last) begin
        partial_mask <= '0;
        partial_data <= '0;
      end else begin
        partial_mask <= merged_mask;
        partial_data <= merged_data;
      end
    end
  end

  // invariants
  wrap_completes: assert property (@(posedge clk) disable iff (!reset_n)
    rotated_valid && rotated_next_mask != '0 |-> completes);

  no_overlap: assert property (@(posedge clk) disable iff (!reset_n)
    rotated_valid |-> (partial_mask & rotated_current_mask) == '0);

endmodule
