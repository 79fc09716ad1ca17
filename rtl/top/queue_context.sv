// Queue context and tail macros, with their clearing after core reset

module queue_context
  import rbp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    head_ready,
  output logic                    context_ready,

  input  logic                    read_enable,
  input  logic [QUEUE_BITS-1:0]   read_queue,
  output logic                    read_enabled,
  output logic [SIZE_BITS-1:0]    read_size,
  output logic [BASE_BITS-1:0]    read_base,
  output logic [POINTER_BITS-1:0] read_tail,

  input  logic [QUEUE_BITS-1:0]   write_queue,
  input  logic                    context_write,
  input  logic                    write_enabled,
  input  logic [SIZE_BITS-1:0]    write_size,
  input  logic [BASE_BITS-1:0]    write_base,
  input  logic                    tail_write,
  input  logic [POINTER_BITS-1:0] write_tail
);

  localparam int CONTEXT_BITS = 1 + SIZE_BITS + BASE_BITS;

  logic                  clearing;
  logic [QUEUE_BITS-1:0] clear_queue;
  logic                  cleared;

  logic                  context_enable;
  logic                  context_write_enable;
  logic [QUEUE_BITS-1:0] context_addr;
  logic [63:0]           context_write_data;
  logic [63:0]           context_read_data;

  logic                  tail_enable;
  logic                  tail_write_enable;
  logic [QUEUE_BITS-1:0] tail_addr;
  logic [63:0]           tail_write_data;
  logic [63:0]           tail_read_data;

  // Clearing sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_queue <= '0;
      cleared     <= 1'b0;
    end else if (clearing) begin
      clear_queue <= clear_queue + 1'b1;
      if (clear_queue == QUEUE_BITS'(QUEUES - 1)) begin
        clearing <= 1'b0;
        cleared  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_ready <= 1'b0;
    end else begin
      context_ready <= cleared && head_ready;
    end
  end

  // Context macro
  assign context_enable       = clearing || read_enable || context_write;
  assign context_write_enable = clearing || context_write;
  assign context_addr         = clearing ? clear_queue : (context_write ? write_queue : read_queue);

  always_comb begin
    context_write_data = '0;
    if (!clearing) begin
      context_write_data[CONTEXT_BITS-1:0] = {write_base, write_size, write_enabled};
    end
  end

  rbp_sram_256x64 u_context_macro (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write_enable),
    .addr       (context_addr),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  assign read_enabled = context_read_data[0];
  assign read_size    = context_read_data[SIZE_BITS:1];
  assign read_base    = context_read_data[CONTEXT_BITS-1:SIZE_BITS+1];

  // Tail macro
  assign tail_enable       = clearing || read_enable || tail_write;
  assign tail_write_enable = clearing || tail_write;
  assign tail_addr         = clearing ? clear_queue : (tail_write ? write_queue : read_queue);

  always_comb begin
    tail_write_data = '0;
    if (!clearing) begin
      tail_write_data[POINTER_BITS-1:0] = write_tail;
    end
  end

  rbp_sram_256x64 u_tail_macro (
    .clk        (clk),
    .enable     (tail_enable),
    .write      (tail_write_enable),
    .addr       (tail_addr),
    .write_data (tail_write_data),
    .read_data  (tail_read_data)
  );

  assign read_tail = tail_read_data[POINTER_BITS-1:0];

  // Each macro has one port, so the allocator must never read and write in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && (context_write || tail_write)));

  assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !(read_enable || context_write || tail_write));

endmodule
