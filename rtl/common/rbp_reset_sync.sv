// Reset synchroniser, asserted asynchronously and released on the second edge

module rbp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The pin drives the reset directly in test mode so that scan can control it. The select is built
  // from kit cells because synthesis otherwise adds a consensus term that keeps the raw pin on the
  // functional reset tree, where it is neither synchronised nor timed as a reset crossing.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (stage2),
    .A2 (functional_mode),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
