// Wrapping 32-bit event counter

module event_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        increment,
  output logic [31:0] count
);

  // The upper half steps on a registered flag that the lower half is all ones, which keeps the carry
  // chain to 16 bits.
  logic lower_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count      <= '0;
      lower_full <= 1'b0;
    end else if (increment) begin
      count[15:0] <= count[15:0] + 1'b1;
      lower_full  <= count[15:0] == 16'hfffe;
      if (lower_full) begin
        count[31:16] <= count[31:16] + 1'b1;
      end
    end
  end

endmodule
