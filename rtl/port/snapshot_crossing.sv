// The destination side asks for a copy of a value by flipping its request. The source side holds the
// value in the cycle after it sees the request change, and its acknowledge follows the request one
// cycle later. The destination copies the held value once the acknowledge matches its request, so the
// held value never changes while it is being copied.

module snapshot_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_value,

  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_value
);

  logic             request;
  logic             request_at_source;
  logic             acknowledge;
  logic             acknowledge_at_destination;
  logic             primed;
  logic [WIDTH-1:0] held;

  // source side
  rbp_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (source_clk),
    .d   (request),
    .q   (request_at_source)
  );

  // The acknowledge needs no reset, because it takes the request's value at every edge. A reset of
  // the source domain leaves the exchange alone.
  always_ff @(posedge source_clk) begin
    acknowledge <= request_at_source;
    if (request_at_source != acknowledge) begin
      held <= source_value;
    end
  end

  // destination side
  rbp_sync2 #(.WIDTH(1)) u_acknowledge_sync (
    .clk (destination_clk),
    .d   (acknowledge),
    .q   (acknowledge_at_destination)
  );

  // The first exchange after a reset only primes the loop, because the acknowledge seen then may be
  // left from before the reset.
  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      request           <= 1'b0;
      primed            <= 1'b0;
      destination_valid <= 1'b0;
    end else if (acknowledge_at_destination == request) begin
      request           <= !request;
      primed            <= 1'b1;
      destination_valid <= primed;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_reset_n && primed && acknowledge_at_destination == request) begin
      destination_value <= held;
    end
  end

endmodule
