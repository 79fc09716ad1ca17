// Free-running clock with its own period and phase, in femtoseconds so that ppm offsets survive rounding

module clock_source (
  output logic clock
);

  longint period_fs = 1_000_000;
  longint phase_fs = 0;
  bit running = 0;
  longint rise_fs = -1;

  // Edge times are kept from the start in integer picoseconds, because $realtime in an expression
  // reads as whole nanoseconds in Verilator.
  initial begin
    longint edge_fs;
    longint now_ps = 0;
    clock = 0;
    wait (running);
    edge_fs = phase_fs + period_fs / 2;
    forever begin
      if (edge_fs / 1000 > now_ps) begin
        #(real'(edge_fs / 1000 - now_ps) / 1000.0);
        now_ps = edge_fs / 1000;
      end
      clock = ~clock;
      if (clock) rise_fs = edge_fs;
      edge_fs += period_fs / 2 + (clock ? 0 : period_fs % 2);
    end
  end

endmodule
