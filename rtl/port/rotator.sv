// The rotator places a popped flit at its line position in two stages. The first shifts the bytes
// by the position within a 16-byte block into a 32-byte window, and the second moves the window to its
// block. Bytes that pass byte 63 wrap to the start of the line and are marked as next-line bytes.

module rotator
  import rbp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       frame_valid,
  input  logic [FLIT_BITS-1:0]       frame_data,
  input  logic [5:0]                 frame_position,
  input  logic [FLIT_BYTES-1:0]      frame_mask,
  input  logic                       frame_last,
  input  logic                       frame_abort,

  output logic                       rotated_valid,
  output logic [LINE_BITS-1:0]       rotated_data,
  output logic [LINE_BYTES-1:0]      rotated_current_mask,
  output logic [SPILL_BYTES-1:0]     rotated_next_mask,
  output logic                       rotated_last,
  output logic                       rotated_abort
);

  localparam int WINDOW_BYTES = 2 * FLIT_BYTES;

  // stage 1, shift within a block
  logic                      window_valid;
  logic [8*WINDOW_BYTES-1:0] window_data;
  logic [WINDOW_BYTES-1:0]   window_mask;
  logic [1:0]                window_block;
  logic                      window_last;
  logic                      window_abort;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_data  <= {{FLIT_BITS{1'b0}}, frame_data} << (8 * frame_position[3:0]);
    window_mask  <= {{FLIT_BYTES{1'b0}}, frame_mask} << frame_position[3:0];
    window_block <= frame_position[5:4];
    window_last  <= frame_last;
    window_abort <= frame_abort;
  end

  // stage 2, move to the block
  logic [2*LINE_BITS-1:0]            placed_data;
  logic [LINE_BYTES+SPILL_BYTES-1:0] placed_mask;

  assign placed_data = {{(2*LINE_BITS-8*WINDOW_BYTES){1'b0}}, window_data} << (8 * FLIT_BYTES * window_block);
  assign placed_mask = {{(LINE_BYTES+SPILL_BYTES-WINDOW_BYTES){1'b0}}, window_mask} << (FLIT_BYTES * window_block);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= window_valid;
    end
  end

  // The window is 32 bytes, so a byte and its wrapped copy 64 bytes on never both hold data.
  always_ff @(posedge clk) begin
    rotated_data         <= placed_data[LINE_BITS-1:0] | placed_data[2*LINE_BITS-1:LINE_BITS];
    rotated_current_mask <= placed_mask[LINE_BYTES-1:0];
    rotated_next_mask    <= placed_mask[LINE_BYTES +: SPILL_BYTES];
    rotated_last         <= window_last;
    rotated_abort        <= window_abort;
  end

endmodule
