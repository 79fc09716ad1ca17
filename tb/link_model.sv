// Link layer of one port, sending messages as its credits allow

module link_model #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_ready,
  input  logic         rx_credit,
  output logic         flit_valid,
  output logic [127:0] flit_data
);

  import rbp_tb_pkg::*;

  int credits = 0;
  longint accepted = 0;
  bit active = 0;
  bit paused = 0;

  // A test may stop the link before flit n of its messages (0 is the header) and let it go on later.
  int stop_at_flit = -1;
  bit stopped = 0;

  Message current;
  int next_flit = 0;
  Message shown;
  bit shown_header = 0;
  bit shown_junk = 0;

  initial begin
    flit_valid = 0;
    flit_data = '0;
  end

  // edge: what the port took, and the credits it returned
  always @(posedge rx_clk) begin
    if (active) begin
      if (flit_valid && rx_ready) begin
        accepted++;
        if (shown_junk) fail($sformatf("port %0d took a flit while its ready was low", PORT));
        else if (shown_header) board.header_accepted(shown, core_cycle);
        else board.payload_accepted(shown);
      end
      if (!rx_ready) begin
        credits = 0;
      end else if (rx_credit) begin
        credits++;
        if (credits > CREDITS) fail($sformatf("port %0d returned credit %0d, over the %0d its buffer holds", PORT, credits, CREDITS));
      end
    end
  end

  // Flits change on the falling edge, where ready already shows what the next rising edge samples.
  always @(negedge rx_clk) begin
    shown_junk = 0;
    shown_header = 0;
    if (!active) begin
      flit_valid <= 0;
    end else if (!rx_ready) begin
      if (current != null) begin
        if (next_flit > 0) board.message_cut(current);
        else board.link_dropped(PORT);
        current = null;
      end
      if (junk_when_idle && $urandom_range(3) != 0) begin
        flit_valid <= 1;
        flit_data <= {$urandom, $urandom, $urandom, 8'd0, 8'd16, 8'(board.traffic[PORT].queues.size() > 0 ? board.traffic[PORT].queues[0] : 0)};
        shown_junk = 1;
      end else begin
        flit_valid <= 0;
      end
    end else if (credits > 0 && !paused) begin
      if (current == null) begin
        current = board.next_message(PORT);
        next_flit = 0;
      end
      stopped = current != null && next_flit == stop_at_flit;
      if (current != null && !stopped) begin
        shown = current;
        shown_header = next_flit == 0;
        flit_valid <= 1;
        flit_data <= next_flit == 0 ? current.header_flit($urandom) : current.payload_flit(next_flit - 1);
        credits--;
        next_flit++;
        if (next_flit > current.payload_flits()) current = null;
      end else begin
        flit_valid <= 0;
      end
    end else begin
      flit_valid <= 0;
    end
  end

  function bit idle();
    return current == null;
  endfunction

endmodule
