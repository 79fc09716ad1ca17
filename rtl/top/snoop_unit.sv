// Snoop unit. A snoop taken from the mesh reads its bank on the read edge just
// past any that a pop can still reserve, so it is always placed at once and
// answered exactly 16 cycles after it was taken. mesh_snp_ready then stays low
// until the next candidate edge leaves a free edge between the two snoops.

module snoop_unit
  import rbp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             context_ready,
  input  logic                             staging_ready,
  input  logic                             frame_phase,

  // mesh snoop requests
  input  logic                             mesh_snp_valid,
  input  logic [QUEUE_BITS-1:0]            mesh_snp_queue,
  input  logic [LINE_POINTER_BITS-1:0]     mesh_snp_line,
  output logic                             mesh_snp_ready,

  // taken snoop, to the scheduler
  output logic                             snoop_request_valid,
  output logic [QUEUE_BITS-1:0]            snoop_request_queue,
  output logic [LINE_POINTER_BITS-1:0]     snoop_request_line,

  // bank read result
  input  logic                             snoop_result_valid,
  input  logic [QUEUE_BITS-1:0]            snoop_result_queue,
  input  logic [LINE_POINTER_BITS-1:0]     snoop_result_line,
  input  logic [LINE_POINTER_BITS-1:0]     snoop_result_staged_line,
  input  logic [5:0]                       snoop_result_staged_fill,
  input  logic [LINE_BITS-1:0]             snoop_result_data,

  // response, registered at the east edge
  output logic                             snoop_response_valid,
  output logic                             snoop_response_hit,
  output logic [QUEUE_BITS-1:0]            snoop_response_queue,
  output logic [5:0]                       snoop_response_fill,
  output logic [LINE_BITS-1:0]             snoop_response_data,

  output logic                             event_snoop,
  output logic                             event_snoop_hit
);

  logic        ready;
  logic        taken;
  logic [1:0]  spacing;
  logic [1:0]  spacing_next;

  assign taken = mesh_snp_valid && mesh_snp_ready;

  // A snoop taken while frame_phase is high reads 13 cycles later, else 14.
  // The next one must read at least four cycles after it: two cycles later
  // in the first case, three in the second.
  always_comb begin
    if (taken) begin
      spacing_next = frame_phase ? 2'd2 : 2'd3;
    end else if (spacing != 2'd0) begin
      spacing_next = spacing - 2'd1;
    end else begin
      spacing_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 2'd0;
      ready   <= 1'b0;
    end else begin
      spacing <= spacing_next;
      ready   <= context_ready && staging_ready && (spacing_next == 2'd0);
    end
  end

  // The synchronised reset clears ready at once, not at the next edge.
  assign mesh_snp_ready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_request_valid <= 1'b0;
    end else begin
      snoop_request_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      snoop_request_queue <= mesh_snp_queue;
      snoop_request_line  <= mesh_snp_line;
    end
  end

  // response
  logic hit;

  assign hit = snoop_result_valid && (snoop_result_staged_fill != 6'd0)
            && (snoop_result_staged_line == snoop_result_line);

  always_comb begin
    for (int i = 0; i < LINE_BYTES; i++) begin
      snoop_response_data[8*i +: 8] = (hit && (6'(i) < snoop_result_staged_fill)) ? snoop_result_data[8*i +: 8] : 8'd0;
    end
  end

  assign snoop_response_valid = snoop_result_valid;
  assign snoop_response_hit   = hit;
  assign snoop_response_queue = snoop_result_queue;
  assign snoop_response_fill  = hit ? snoop_result_staged_fill : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_snoop     <= 1'b0;
      event_snoop_hit <= 1'b0;
    end else begin
      event_snoop     <= snoop_result_valid;
      event_snoop_hit <= hit;
    end
  end

endmodule
