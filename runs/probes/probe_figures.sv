// Throughput, credit-loss and timing figures for the documents, measured around the locked testbench

module probe_figures;

  import rbp_tb_pkg::*;

  tb_rbp_top u_bench ();

  string mode = "rate";
  int mean = 544;
  int spread = 10;
  int ports = 4;
  real window_ns = 4000.0;

  // stall: A on port 0, B on port 1 granted next on one queue
  int stall_queue = 7;
  int offset_length = 8;
  int a_length = 1024;
  int b_length = 64;
  int pause_ns = 0;

  longint credit_starved = 0;
  bit counting = 0;
  realtime a_last = 0;
  realtime b_last = 0;
  longint a_target = -1;
  longint b_target = -1;

  function automatic longint accepted_total();
    return u_bench.u_link0.accepted + u_bench.u_link1.accepted + u_bench.u_link2.accepted + u_bench.u_link3.accepted;
  endfunction

  // last flits of A and B at the pins
  always @(negedge u_bench.rx_clk[0]) if (a_target >= 0 && a_last == 0 && u_bench.u_link0.accepted >= a_target) a_last = $realtime;
  always @(negedge u_bench.rx_clk[1]) if (b_target >= 0 && b_last == 0 && u_bench.u_link1.accepted >= b_target) b_last = $realtime;

  // rx cycles in which port 1's link has flits to send and no credit
  always @(negedge u_bench.rx_clk[1]) begin
    if (counting && u_bench.rx_ready[1] && u_bench.u_link1.credits == 0) credit_starved++;
  end


  // ring passes: ring cycles from ring_in_* to ring_out_* for each kind of packet
  realtime ring_sent = 0;
  bit [11:0] ring_addr;
  bit [2:0] ring_node;
  bit ring_write;
  int pass_fewest [string];
  int pass_most [string];
  int pass_count [string];
  string passes [$];
  realtime command_done_at = 0;
  int command_late = 0;
  real command_margin_least = 1.0e9;
  int read_late = 0;

  always @(posedge u_bench.core_clk) if (u_bench.dut.u_allocator.command_done) command_done_at = $realtime;

  always @(posedge u_bench.ring_clk) begin
    if (u_bench.ring_in_valid) begin
      ring_sent = $realtime;
      ring_addr = u_bench.ring_in_addr;
      ring_node = u_bench.ring_in_node;
      ring_write = u_bench.ring_in_write;
    end
    if (u_bench.ring_out_valid && ring_sent > 0) begin
      string kind;
      int cycles;
      cycles = int'(($realtime - ring_sent) / 5.0);
      kind = $sformatf("node %0d addr %03h %s status %0d", ring_node,
                       (ring_node == 0 && ring_addr >= 12'h040 && ring_addr <= 12'h05C) ? 12'h040 : ring_addr,
                       ring_write ? "write" : "read", u_bench.ring_out_status);
      if (!pass_count.exists(kind)) begin
        pass_count[kind] = 0;
        pass_fewest[kind] = cycles;
        pass_most[kind] = cycles;
      end
      pass_count[kind]++;
      passes.push_back($sformatf("%0d status %0d", cycles, u_bench.ring_out_status));
      if (cycles < pass_fewest[kind]) pass_fewest[kind] = cycles;
      if (cycles > pass_most[kind]) pass_most[kind] = cycles;

      // a context command answered 1 has acted, and a context read has filled CTX_RD, by now
      if (ring_node == 0 && ring_write && u_bench.ring_out_status == 1 && ring_addr == 12'h010) begin
        if (command_done_at < ring_sent) command_late++;
        else if ($realtime - command_done_at < command_margin_least) command_margin_least = $realtime - command_done_at;
      end
      if (ring_node == 0 && ring_write && u_bench.ring_out_status == 1 && ring_addr == 12'h014
          && !u_bench.dut.u_ring.read_result_valid) read_late++;
      ring_sent = 0;
    end
  end

  // snoop read edges: the bank's SRAM output register loads one edge after the read
  longint core_edges = 0;
  longint snoop_taken [$];
  longint response_due [$];
  int read_fewest = 1000;
  int read_most = 0;
  int response_fewest = 1000;
  int response_most = 0;

  always @(posedge u_bench.core_clk) begin
    core_edges++;
    if (u_bench.mesh_snp_valid && u_bench.mesh_snp_ready) begin
      snoop_taken.push_back(core_edges);
      response_due.push_back(core_edges);
    end
    for (int b = 0; b < 2; b++) begin
      bit loads;
      loads = b == 0 ? !u_bench.dut.u_staging.g_bank[0].u_bank.frame_phase && u_bench.dut.u_staging.g_bank[0].u_bank.stage1.valid
                       && u_bench.dut.u_staging.g_bank[0].u_bank.stage1.snoop
                     : !u_bench.dut.u_staging.g_bank[1].u_bank.frame_phase && u_bench.dut.u_staging.g_bank[1].u_bank.stage1.valid
                       && u_bench.dut.u_staging.g_bank[1].u_bank.stage1.snoop;
      if (loads && snoop_taken.size() > 0) begin
        int read_edge;
        read_edge = int'(core_edges - 1 - snoop_taken.pop_front());
        if (read_edge < read_fewest) read_fewest = read_edge;
        if (read_edge > read_most) read_most = read_edge;
      end
    end
    if (u_bench.mesh_snp_rsp_valid && response_due.size() > 0) begin
      int response;
      response = int'(core_edges - 1 - response_due.pop_front());
      if (response < response_fewest) response_fewest = response;
      if (response > response_most) response_most = response;
    end
  end


  // age of partition 0's counter copies as the ring side sees them, at each ring edge
  realtime core_held_at = 0;
  realtime core_copy_at = 0;
  realtime rx_held_at = 0;
  realtime rx_copy_at = 0;
  real core_copy_oldest = 0;
  real rx_copy_oldest = 0;

  always @(posedge u_bench.core_clk)
    if (u_bench.dut.u_port0.u_ring.u_core_counters.request_at_source != u_bench.dut.u_port0.u_ring.u_core_counters.acknowledge)
      core_held_at = $realtime;
  always @(posedge u_bench.rx_clk[0])
    if (u_bench.dut.u_port0.u_ring.u_rx_counters.request_at_source != u_bench.dut.u_port0.u_ring.u_rx_counters.acknowledge)
      rx_held_at = $realtime;

  // Only edges where the node would answer a read with the copy count: out of ring reset, and not busy (core
  // copy) or with a valid copy (rx copy).
  always @(posedge u_bench.ring_clk) begin
    if (core_copy_at > 0 && u_bench.dut.u_port0.u_ring.ring_reset_n && !u_bench.dut.u_port0.u_ring.busy
        && $realtime - core_copy_at > core_copy_oldest) core_copy_oldest = $realtime - core_copy_at;
    if (rx_copy_at > 0 && u_bench.dut.u_port0.u_ring.ring_reset_n && u_bench.dut.u_port0.u_ring.rx_copy_valid
        && $realtime - rx_copy_at > rx_copy_oldest) rx_copy_oldest = $realtime - rx_copy_at;
    if (u_bench.dut.u_port0.u_ring.u_core_counters.destination_reset_n && u_bench.dut.u_port0.u_ring.u_core_counters.primed
        && u_bench.dut.u_port0.u_ring.u_core_counters.acknowledge_at_destination == u_bench.dut.u_port0.u_ring.u_core_counters.request)
      core_copy_at = core_held_at;
    if (u_bench.dut.u_port0.u_ring.u_rx_counters.destination_reset_n && u_bench.dut.u_port0.u_ring.u_rx_counters.primed
        && u_bench.dut.u_port0.u_ring.u_rx_counters.acknowledge_at_destination == u_bench.dut.u_port0.u_ring.u_rx_counters.request)
      rx_copy_at = rx_held_at;
  end

  // east valid outputs after core_rst_n is asserted: the value seen at the first edge, and after it
  int core_reset_edges = 0;
  int valid_at_first_edge = 0;
  int valid_after_first_edge = 0;

  always @(posedge u_bench.core_clk) begin
    bit any_valid;
    any_valid = u_bench.mesh_wr_valid || u_bench.mesh_tail_valid || u_bench.mesh_snp_rsp_valid;
    core_reset_edges = u_bench.core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges == 1 && any_valid) valid_at_first_edge++;
    if (core_reset_edges >= 2 && any_valid) valid_after_first_edge++;
  end

  final begin
    foreach (pass_count[kind])
      $display("PROBE ring %s passes %0d ring cycles %0d to %0d", kind, pass_count[kind], pass_fewest[kind], pass_most[kind]);
    $display("PROBE ring commands answered 1 before acting %0d, least margin %.1f ns, reads answered 1 before CTX_RD valid %0d",
             command_late, command_margin_least, read_late);
    $display("PROBE copies of partition 0 at most %.1f ns old (core counters), %.1f ns (rx counter)", core_copy_oldest, rx_copy_oldest);
    $display("PROBE east valid outputs high at the first edge of a core reset %0d times, after it %0d times",
             valid_at_first_edge, valid_after_first_edge);
    $display("PROBE snoop read edge %0d to %0d core edges after the taking edge, response register %0d to %0d",
             read_fewest, read_most, response_fewest, response_most);
  end


  // own: port N sends messages of one length to queue N only, queues 0 to 3 at size 12
  int warmup_cycles = 2000;
  int window_cycles = 20000;
  bit own_counting = 0;
  longint own_tails [4];
  longint own_tails_first_half [4];
  longint own_edges = 0;
  bit keep_running = 0;

  always @(posedge u_bench.core_clk) begin
    if (own_counting) begin
      own_edges++;
      if (u_bench.mesh_tail_valid && !u_bench.mesh_tail_abort && u_bench.mesh_tail_queue < 4) begin
        own_tails[u_bench.mesh_tail_queue]++;
        if (own_edges <= window_cycles / 2) own_tails_first_half[u_bench.mesh_tail_queue]++;
      end
    end
  end

  // The bench's drain stops the traffic once its own workload window has passed; the run goes on past it.
  always #1 if (keep_running) for (int p = 0; p < ports; p++) board.traffic[p].running = 1;

  task automatic run_own();
    real period;
    period = u_bench.period_ns;
    u_bench.u_mesh.snoop_percent = 0;
    for (int p = 0; p < 4; p++) board.traffic[p].running = 0;
    if ($test$plusargs("rx_exact")) begin
      u_bench.u_rx_clock0.period_fs = 1_000_000;
      u_bench.u_rx_clock1.period_fs = 1_000_000;
      u_bench.u_rx_clock2.period_fs = 1_000_000;
      u_bench.u_rx_clock3.period_fs = 1_000_000;
    end
    for (int q = 0; q < 4; q++) u_bench.setup_queue(q, 12);
    u_bench.core_cycles(200);
    for (int p = 0; p < 4; p++) begin
      board.traffic[p].queues = '{p};
      board.traffic[p].min_length = mean;
      board.traffic[p].max_length = mean;
      board.traffic[p].zero_percent = 0;
      board.traffic[p].limit = -1;
    end
    keep_running = 1;
    u_bench.core_cycles(warmup_cycles);
    own_counting = 1;
    u_bench.core_cycles(window_cycles);
    own_counting = 0;
    for (int p = 0; p < ports; p++)
      $display("PROBE own length %0d ports %0d period %.4f rx_exact %0d port %0d messages %0d core_cycles_per_message %.2f first_half %.2f second_half %.2f",
               mean, ports, period, $test$plusargs("rx_exact"), p, own_tails[p], real'(window_cycles) / own_tails[p],
               real'(window_cycles / 2) / own_tails_first_half[p],
               real'(window_cycles - window_cycles / 2) / (own_tails[p] - own_tails_first_half[p]));
  endtask

  // counter_reset: a read of a node 0 counter, and core resets at five times 250 ps apart, the first a given number
  // of ring cycles and picoseconds after the edge at which the packet is driven onto ring_in_*
  int reset_ring_cycles = 2;
  int reset_offset_ps = 0;

  task automatic run_counter_reset();
    int ring_cycles = reset_ring_cycles;
    u_bench.u_mesh.snoop_percent = 0;
    for (int p = 0; p < 4; p++) board.traffic[p].running = 0;
    u_bench.core_cycles(200);
    begin
      for (int step = 0; step < 5; step++) begin
        real delay_ns = reset_offset_ps / 1000.0 + step * 0.25;
        int status;
        int unsigned value;
        passes.delete();
        fork
          begin
            // a reset before the packet: the access starts that many ring cycles later
            repeat (ring_cycles < 0 ? -ring_cycles : 0) @(posedge u_bench.ring_clk);
            u_bench.u_ring.access(0, 0, 12'h04C, 0, status, value);
          end
          begin
            // the edge at which the controller drives the packet onto ring_in_*, one before node 0 takes it
            @(posedge u_bench.ring_clk);
            repeat (ring_cycles > 0 ? ring_cycles : 0) @(posedge u_bench.ring_clk);
            #(delay_ns);
            u_bench.core_reset(CORE_RESET_CYCLES);
          end
        join
        u_bench.wait_core_ready();
        $display("PROBE counter_reset reset %0d ring cycles %.2f ns after the packet was driven, passes %p", ring_cycles, delay_ns,
                 passes[0:passes.size() > 3 ? 2 : passes.size() - 1]);
        #200;
      end
    end
  endtask

  task automatic run_rate();
    longint count_start;
    longint count_end;
    longint tails;
    real period;
    period = u_bench.period_ns;
    for (int p = 0; p < 4; p++) begin
      board.traffic[p].min_length = mean - spread;
      board.traffic[p].max_length = mean + spread;
      if (p >= ports) board.traffic[p].running = 0;
    end
    #1500;
    count_start = accepted_total();
    tails = board.tail_updates;
    #(window_ns);
    count_end = accepted_total();
    tails = board.tail_updates - tails;
    $display("PROBE rate mean %0d spread %0d ports %0d period %.4f gbps %.2f messages %0d core_cycles_per_message_per_port %.2f",
             mean, spread, ports, period, real'(count_end - count_start) * 128.0 / window_ns, tails,
             window_ns / period / (real'(tails) / ports));
  endtask

  task automatic run_stall();
    int other_queues [$];
    longint base0;
    longint base1;
    real period;
    period = u_bench.period_ns;
    u_bench.u_mesh.snoop_percent = 0;
    for (int p = 0; p < 4; p++) board.traffic[p].running = 0;
    for (int q = 0; q < QUEUES; q++) if (q != stall_queue) other_queues.push_back(q);
    #300;

    // a first message sets the line offset where A starts
    if (offset_length > 0) begin
      board.traffic[2].directed_queue.push_back(stall_queue);
      board.traffic[2].directed_length.push_back(offset_length);
      #300;
    end

    // A, held at the pin before its last flit for pause_ns
    base0 = u_bench.u_link0.accepted;
    a_target = base0 + 1 + (a_length + 15) / 16;
    u_bench.u_link0.stop_at_flit = (a_length + 15) / 16;
    board.traffic[0].directed_queue.push_back(stall_queue);
    board.traffic[0].directed_length.push_back(a_length);
    #40;

    // B, then a stream to the other queues keeps port 1's link busy
    base1 = u_bench.u_link1.accepted;
    b_target = base1 + 1 + (b_length + 15) / 16;
    board.traffic[1].directed_queue.push_back(stall_queue);
    board.traffic[1].directed_length.push_back(b_length);
    board.traffic[1].queues = other_queues;
    board.traffic[1].min_length = 512;
    board.traffic[1].max_length = 1024;
    board.traffic[1].limit = -1;
    board.traffic[1].running = 1;
    counting = 1;
    #(pause_ns);
    u_bench.u_link0.stop_at_flit = -1;
    #1500;
    counting = 0;
    $display("PROBE stall offset %0d a %0d b %0d pause %0d period %.4f ta_minus_tb %.1f starved_rx %0d formula_core %.1f",
             offset_length, a_length, b_length, pause_ns, period, (a_last - b_last) / period, credit_starved,
             ((a_last - b_last) / period > 72.0) ? (a_last - b_last) / period - 72.0 : 0.0);
  endtask

  // The bench's workload checks its figure 5.5 us after its traffic starts and then drains and reads the queues
  // over the ring; a probe that resets the core must be done by then, and one that keeps traffic running must end
  // before the drain's 40 us wait for idle links runs out.
  realtime workload_start = 0;

  final if (workload_start > 0) begin
    real limit_ns;
    limit_ns = mode == "counter_reset" ? 5400.0 : (mode == "own" ? 45000.0 : 1.0e9);
    if ($realtime - workload_start > limit_ns) $display("PROBE overran the bench's workload by %.0f ns", $realtime - workload_start - limit_ns);
  end

  initial begin
    void'($value$plusargs("probe=%s", mode));
    void'($value$plusargs("mean=%d", mean));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("ports=%d", ports));
    void'($value$plusargs("queue=%d", stall_queue));
    void'($value$plusargs("offset=%d", offset_length));
    void'($value$plusargs("a=%d", a_length));
    void'($value$plusargs("b=%d", b_length));
    void'($value$plusargs("pause_ns=%d", pause_ns));
    void'($value$plusargs("warmup_cycles=%d", warmup_cycles));
    void'($value$plusargs("reset_ring_cycles=%d", reset_ring_cycles));
    void'($value$plusargs("reset_offset_ps=%d", reset_offset_ps));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    // In a stall run the links take no message of the workload's own traffic.
    while (board == null) #0.01;
    if (mode == "stall" || mode == "own" || mode == "counter_reset") for (int p = 0; p < 4; p++) board.traffic[p].limit = 0;
    while (!board.traffic[3].running) #1;
    workload_start = $realtime;
    if (mode == "rate") begin
      run_rate();
      $finish;
    end else if (mode == "stall") begin
      run_stall();
      $finish;
    end else if (mode == "own") begin
      run_own();
      $finish;
    end else if (mode == "counter_reset") begin
      run_counter_reset();
      $finish;
    end
  end

endmodule
