// Link receive side: flit capture, rx_ready and credit return

module rx_ingress
  import rbp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      core_reset_n,

  // link
  input  logic                      flit_valid,
  input  logic [FLIT_BITS-1:0]      flit_data,
  output logic                      ready,
  output logic                      link_ready,
  output logic                      credit,

  // elastic buffer
  input  logic                      buffer_run,
  input  logic [BUFFER_ADDR_BITS:0] write_pointer,
  input  logic [BUFFER_ADDR_BITS:0] read_pointer,
  output logic                      write_valid,
  output logic [FLIT_BITS-1:0]      write_data,

  output logic [31:0]               flit_count
);

  logic                      ready_next;
  logic                      accept;
  logic                      credit_next;
  logic                      credit_register;
  logic [BUFFER_ADDR_BITS:0] credit_pointer;
  logic [BUFFER_ADDR_BITS:0] credit_span;

  assign ready_next = buffer_run;
  assign accept     = flit_valid && link_ready;

  // The link sees ready fall with either reset itself, not a few edges later,
  // so that no flit is taken at an edge where this side or the core side is
  // already in reset. core_reset_n is the core reset synchronised to rx_clk.
  // A credit still in its register at that moment is withheld with it.
  assign link_ready = ready && reset_n && core_reset_n;
  assign credit     = credit_register && link_ready;

  // Credits handed out plus entries in use never pass the buffer depth.
  assign credit_span = credit_pointer - read_pointer;
  assign credit_next = link_ready && ready_next && !credit_span[BUFFER_ADDR_BITS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready           <= 1'b0;
      credit_register <= 1'b0;
      write_valid     <= 1'b0;
    end else begin
      ready           <= ready_next;
      credit_register <= credit_next;
      write_valid     <= accept;
    end
  end

  event_counter u_flits (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (write_valid),
    .count     (flit_count)
  );

  always_ff @(posedge clk) begin
    write_data <= flit_data;
  end

  // The link drops its credits when ready falls, so the count restarts from the write pointer.
  always_ff @(posedge clk) begin
    if (!link_ready) begin
      credit_pointer <= write_pointer;
    end else if (credit_next) begin
      credit_pointer <= credit_pointer + 1'b1;
    end
  end

endmodule
