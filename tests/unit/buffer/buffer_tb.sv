// Reset testbench of the elastic buffer: resets of either side and queue clearing at random times

module buffer_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rbp_pkg::*;

  localparam int CREDITS = 64;
  localparam int RX_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RX_READY_RISE_MIN = 8;
  localparam int RX_READY_RISE_MAX = 15;
  localparam int EVENTS = 400;

  // Ready must rise within this many rx cycles once both sides are out of reset and the queue state is clear.
  localparam int READY_BOUND = 40;

  // clocks: core 1.125 GHz, rx near 1.0 GHz with a random offset and phase in each run
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  int   rx_half_ps;

  initial begin
    rx_half_ps = 470 + $urandom_range(60);
    #($urandom_range(999));
    forever #(rx_half_ps) rx_clk = !rx_clk;
  end

  always #444 core_clk = !core_clk;

  // resets and the queue state, as the partition sees them
  logic rx_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic alloc_enable = 1'b1;
  logic rx_reset_n;
  logic core_reset_n;
  logic core_reset_at_rx_n;
  logic alloc_enable_q;

  rbp_reset_sync u_rx_reset (.clk (rx_clk), .rst_n_in (rx_rst_n), .test_mode (1'b0), .rst_n_out (rx_reset_n));
  rbp_reset_sync u_core_reset (.clk (core_clk), .rst_n_in (core_rst_n), .test_mode (1'b0), .rst_n_out (core_reset_n));
  rbp_reset_sync u_core_reset_at_rx (.clk (rx_clk), .rst_n_in (core_rst_n), .test_mode (1'b0),
                                     .rst_n_out (core_reset_at_rx_n));

  always_ff @(posedge core_clk) begin
    alloc_enable_q <= core_reset_n && alloc_enable;
  end

  // design under test
  logic                        rx_flit_valid = 1'b0;
  logic [FLIT_BITS-1:0]        rx_flit_data = '0;
  logic                        rx_ready;
  logic                        rx_credit;
  logic                        ingress_ready;
  logic                        rx_run;
  logic [BUFFER_ADDR_BITS:0]   rx_write_pointer;
  logic [BUFFER_ADDR_BITS:0]   rx_read_pointer;
  logic                        write_valid;
  logic [FLIT_BITS-1:0]        write_data;
  logic [31:0]                 flit_count;
  logic                        read_enable = 1'b0;
  logic [BUFFER_ADDR_BITS-1:0] read_address = '0;
  logic [FLIT_BITS-1:0]        read_data;
  logic [BUFFER_ADDR_BITS:0]   consumed_pointer = '0;
  logic [BUFFER_ADDR_BITS:0]   written_pointer;
  logic [BUFFER_ADDR_BITS:0]   entries;
  logic                        buffer_run;
  logic                        buffer_abort;
  logic                        buffer_flush;

  rx_ingress u_ingress (
    .clk           (rx_clk),
    .reset_n       (rx_reset_n),
    .core_reset_n  (core_reset_at_rx_n),
    .flit_valid    (rx_flit_valid),
    .flit_data     (rx_flit_data),
    .ready         (ingress_ready),
    .link_ready    (rx_ready),
    .credit        (rx_credit),
    .buffer_run    (rx_run),
    .write_pointer (rx_write_pointer),
    .read_pointer  (rx_read_pointer),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .flit_count    (flit_count)
  );

  elastic_buffer dut (
    .rx_clk           (rx_clk),
    .rx_reset_n       (rx_reset_n),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .rx_run           (rx_run),
    .rx_write_pointer (rx_write_pointer),
    .rx_read_pointer  (rx_read_pointer),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .alloc_enable     (alloc_enable_q),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .consumed_pointer (consumed_pointer),
    .written_pointer  (written_pointer),
    .entries          (entries),
    .buffer_run       (buffer_run),
    .buffer_abort     (buffer_abort),
    .buffer_flush     (buffer_flush)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Link: one session from each rise of ready to its fall. A flit carries its session and its place in it.
  int  credits = 0;
  int  session = 0;
  int  sequence_number = 0;
  bit  ready_before = 1'b0;
  longint flits_sent = 0;

  always @(posedge rx_clk) begin
    if (rx_flit_valid && rx_ready) begin
      credits--;
      sequence_number++;
      flits_sent++;
    end
    if (rx_credit) begin
      credits++;
      check(!started || credits <= CREDITS, $sformatf("the link holds %0d credits", credits));
    end
    if (!rx_ready) begin
      if (ready_before) begin
        session++;
        sequence_number = 0;
      end
      credits = 0;
    end
    ready_before = rx_ready;
  end

  always @(negedge rx_clk) begin
    rx_flit_valid = rx_ready && credits > 0 && $urandom_range(0, 3) != 0;
    rx_flit_data = {32'(session), 32'(sequence_number), 64'($urandom)};
  end

  // Checks start when the first resets are released, since a side that was not reset runs from its random
  // state until the handshake reaches it.
  bit started = 1'b0;

  // Core side: one read every other cycle while the buffer runs. After a flush the first flit read must
  // be the first of a later session, and then every flit of that session follows in order.
  bit  reading = 1'b0;
  bit  fresh = 1'b1;
  int  core_session = -1;
  int  core_sequence = 0;
  longint flits_read = 0;

  always @(negedge core_clk) begin
    if (buffer_flush) begin
      consumed_pointer = '0;
      reading = 1'b0;
      read_enable = 1'b0;
      fresh = 1'b1;
    end else if (reading) begin
      int flit_session;
      int flit_sequence;
      flit_session = int'(read_data[127:96]);
      flit_sequence = int'(read_data[95:64]);
      if (fresh) begin
        check(flit_sequence == 0 && flit_session > core_session,
              $sformatf("first flit after a flush is %0d of session %0d, after session %0d", flit_sequence,
                        flit_session, core_session));
        core_session = flit_session;
        fresh = 1'b0;
      end else begin
        check(flit_session == core_session && flit_sequence == core_sequence,
              $sformatf("flit %0d of session %0d where %0d of session %0d was due", flit_sequence, flit_session,
                        core_sequence, core_session));
      end
      core_sequence = flit_sequence + 1;
      consumed_pointer = consumed_pointer + 1'b1;
      flits_read++;
      reading = 1'b0;
      read_enable = 1'b0;
    end else if (started && buffer_run && written_pointer != consumed_pointer && $urandom_range(0, 3) != 0) begin
      read_enable = 1'b1;
      read_address = consumed_pointer[BUFFER_ADDR_BITS-1:0];
      reading = 1'b1;
    end else begin
      read_enable = 1'b0;
    end
  end

  // The core side must see a flit it reads as written, so a read never starts past the written pointer.
  always @(posedge core_clk) begin
    if (started && buffer_run) begin
      check(7'(written_pointer - consumed_pointer) <= 7'(CREDITS), "the core side reads ahead of the writes");
    end
  end

  // Once both sides are out of reset and the queue state is clear, ready rises within the bound.
  int waiting = 0;

  always @(posedge rx_clk) begin
    if (rx_rst_n && core_rst_n && alloc_enable && alloc_enable_q && !rx_ready) begin
      waiting++;
      if (waiting == READY_BOUND) check(1'b0, $sformatf("ready still low %0d rx cycles after every reset", waiting));
    end else begin
      waiting = 0;
    end
  end

  // A reset of either side leaves neither state machine running when its synchroniser lets it go.
  bit rx_reset_before = 1'b0;
  bit core_reset_before = 1'b0;

  always @(posedge rx_clk) begin
    if (started && rx_reset_before && rx_reset_n) begin
      check(dut.rx_state != dut.RX_RUN && dut.core_state != dut.CORE_RUN,
            "both sides out of the run when the rx side leaves its reset");
    end
    rx_reset_before = !rx_reset_n;
  end

  always @(posedge core_clk) begin
    if (started && core_reset_before && core_reset_n) begin
      check(dut.core_state != dut.CORE_RUN && dut.rx_state != dut.RX_RUN,
            "both sides out of the run when the core side leaves its reset");
    end
    core_reset_before = !core_reset_n;
  end

  // Ready after an rx reset alone, counted as the system testbench does
  int  rx_release_edges = -1;
  int  rise_fewest = 1 << 30;
  int  rise_most = 0;

  always @(posedge rx_clk) begin
    if (!core_rst_n || !alloc_enable) begin
      rx_release_edges = -1;
    end else if (rx_release_edges >= 0) begin
      rx_release_edges++;
      if (rx_ready) begin
        int rise;
        rise = rx_release_edges - 1;
        check(rise >= RX_READY_RISE_MIN && rise <= RX_READY_RISE_MAX,
              $sformatf("ready rose %0d rx cycles after a link reset", rise));
        if (rise < rise_fewest) rise_fewest = rise;
        if (rise > rise_most) rise_most = rise;
        rx_release_edges = -1;
      end
    end
  end

  // events
  task automatic rx_reset(int cycles);
    @(posedge rx_clk);
    #($urandom_range(2 * rx_half_ps - 50));
    rx_rst_n = 1'b0;
    rx_release_edges = -1;
    repeat (cycles) @(posedge rx_clk);
    #($urandom_range(2 * rx_half_ps - 50));
    rx_rst_n = 1'b1;
    if (core_rst_n && alloc_enable) rx_release_edges = 0;
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #($urandom_range(830));
    core_rst_n = 1'b0;
    alloc_enable = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #($urandom_range(830));
    core_rst_n = 1'b1;
    repeat ($urandom_range(40)) @(posedge core_clk);
    alloc_enable = 1'b1;
  endtask

  task automatic queue_clearing(int cycles);
    @(posedge core_clk);
    alloc_enable = 1'b0;
    repeat (cycles) @(posedge core_clk);
    alloc_enable = 1'b1;
  endtask

  function automatic int length(int minimum);
    return $urandom_range(2) == 0 ? minimum : minimum + $urandom_range(3 * minimum);
  endfunction

  string start = "all";
  int    events [4] = '{default: 0};

  initial begin
    void'($value$plusargs("start=%s", start));

    // The chosen resets fall just after time zero, so that they act on the random start state. A side that
    // is not reset starts from that state, where the design's assertions do not hold yet. The start "release"
    // is an rx reset alone with the core side about to release a flush on a read pointer that no flush cleared.
    if (start != "all") $assertoff;
    if (start == "release") begin
      #1;
      dut.core_state = dut.CORE_RELEASE;
      dut.read_pointer = 7'd5;
      dut.read_gray = 7'd7;
      dut.flush_request = 1'b0;
      dut.core_running = 1'b0;
      dut.u_stopped_sync.stage1 = 1'b1;
      dut.u_stopped_sync.stage2 = 1'b1;
      u_core_reset.stage1 = 1'b1;
      u_core_reset.stage2 = 1'b1;
      alloc_enable_q = 1'b1;
    end
    #50;
    if (start != "core") rx_rst_n = 1'b0;
    if (start == "all" || start == "core") begin
      core_rst_n = 1'b0;
      alloc_enable = 1'b0;
    end
    #30_000;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    started = 1'b1;
    repeat (20) @(posedge core_clk);
    alloc_enable = 1'b1;
    repeat (100) @(posedge rx_clk);
    check(rx_ready === 1'b1, "ready high after the first reset");
    $asserton;

    // Gaps are often shorter than a flush, so that a reset meets the other side in mid-handshake.
    for (int i = 0; i < EVENTS; i++) begin
      int kind;
      kind = $urandom_range(3);
      events[kind]++;
      case (kind)
        0: rx_reset(length(RX_RESET_CYCLES));
        1: core_reset(length(CORE_RESET_CYCLES));
        2: fork
             core_reset(length(CORE_RESET_CYCLES));
             begin
               #($urandom_range(12_000));
               rx_reset(length(RX_RESET_CYCLES));
             end
           join
        default: queue_clearing(1 + $urandom_range(40));
      endcase
      #($urandom_range(2) == 0 ? $urandom_range(20_000) : $urandom_range(2_000_000));
    end
    repeat (200) @(posedge rx_clk);
    check(rx_ready === 1'b1, "ready high at the end");

    $display("%0d rx resets, %0d core resets, %0d of both, %0d queue clearings; %0d flits sent, %0d read",
             events[0], events[1], events[2], events[3], flits_sent, flits_read);
    if (rise_most > 0) $display("- link ready rose %0d to %0d rx cycles after a link reset", rise_fewest, rise_most);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("BENCH FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
