// Scan load, capture and unload through every chain of a level

module scan_shift_check #(
  parameter int  CHAINS    = 2,
  parameter int  LINK_BITS = 129,
  parameter real PERIOD_NS = 10.0
) (
  output logic                 clock,
  output logic                 scan_en,
  output logic [CHAINS-1:0]    scan_in,
  input  logic [CHAINS-1:0]    scan_out,
  output logic [LINK_BITS-1:0] link
);

  // chain lengths, inversions and the positions behind a macro, from the trace
  `include "scan_chains.svh"

  localparam int LOAD_CYCLES = LONGEST + 16;

  bit pattern [CHAINS][LOAD_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unloaded_unknown [CHAINS];
  int macro_unknown [CHAINS];
  int errors;

  task automatic new_link_value();
    for (int bit_index = 0; bit_index < LINK_BITS; bit_index++) begin
      link[bit_index] = 1'($urandom);
    end
  endtask

  // Scan inputs change and outputs are sampled a quarter period after the falling edge. The link inputs
  // change in the same time step as every shift edge, because shift mode gives them no hold check: the
  // flops they reach must ignore D while scan_en is 1.
  task automatic next_cycle(bit shift = 1'b1);
    #(PERIOD_NS / 4) clock = 1'b1;
    if (shift) begin
      new_link_value();
    end
    #(PERIOD_NS / 2) clock = 1'b0;
    #(PERIOD_NS / 4);
  endtask

  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    link = '0;
    if (CHAINS != CHAIN_COUNT) begin
      $display("SCAN FAIL: the testbench has %0d chains, the trace %0d", CHAINS, CHAIN_COUNT);
      $error("chain count");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LOAD_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
    #(PERIOD_NS / 4);

    // load: scan_out shows the bit shifted in LENGTH edges earlier
    for (int cycle = 0; cycle <= LOAD_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (errors++ < 10) begin
              $display("ERROR chain %0d load cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        if (cycle < LOAD_CYCLES) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle < LOAD_CYCLES) begin
        next_cycle();
      end
    end

    // capture, with the link inputs held
    scan_en = 1'b0;
    new_link_value();
    next_cycle(1'b0);
    scan_en = 1'b1;

    // unload: position LENGTH-1-cycle reaches scan_out
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain] && $isunknown(scan_out[chain])) begin
          int position;
          position = LENGTH[chain] - 1 - cycle;
          if (MACRO_FED[chain][position]) begin
            macro_unknown[chain]++;
          end else begin
            unloaded_unknown[chain]++;
            if (errors++ < 10) begin
              $display("ERROR chain %0d unload: position %0d captured %b", chain, position, scan_out[chain]);
            end
          end
        end
        scan_in[chain] = 1'($urandom);
      end
      next_cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown in unload (%0d more behind a macro)",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unloaded_unknown[chain], macro_unknown[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift");
    end
    $finish;
  end

endmodule
