// Mesh stop: host memory writes, tail updates, the consumer's releases and snoops

module mesh_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mesh_wr_valid,
  input  logic [33:0]  mesh_wr_addr,
  input  logic [511:0] mesh_wr_data,
  input  logic         mesh_tail_valid,
  input  logic [7:0]   mesh_tail_queue,
  input  logic [18:0]  mesh_tail_ptr,
  input  logic         mesh_tail_abort,
  input  logic         mesh_snp_ready,
  input  logic         mesh_snp_rsp_valid,
  input  logic         mesh_snp_rsp_hit,
  input  logic [7:0]   mesh_snp_rsp_queue,
  input  logic [5:0]   mesh_snp_rsp_fill,
  input  logic [511:0] mesh_snp_rsp_data,
  input  logic         mesh_rel_ready,
  output logic         mesh_snp_valid,
  output logic [7:0]   mesh_snp_queue,
  output logic [12:0]  mesh_snp_line,
  output logic         mesh_rel_valid,
  output logic [7:0]   mesh_rel_queue,
  output logic [12:0]  mesh_rel_head
);

  import rbp_tb_pkg::*;

  bit active = 0;
  bit trace = 0;

  // snoop traffic: percent of cycles with a new snoop, over the listed queues
  int snoop_percent = 0;
  int snoop_queues[$];
  bit snoop_hold = 0;
  bit release_flood = 0;
  int release_queues[$];
  int advance_queues[$];
  int advance_turn = 0;
  bit release_hold = 0;

  // releases offered in turn, each the given number of cycles after the one before was taken
  int script_queue[$];
  int unsigned script_head[$];
  int script_gap[$];
  int script_wait = 0;

  longint snoop_ready_low = 0;
  longint release_ready_low = 0;

  // reset and snoop spacing, in core cycles
  int reset_edges = 0;
  int clear_edges = -1;
  int since_snoop = -1;
  int clear_fewest = 1 << 30;
  int clear_most = 0;
  int spacing_seen [4] = '{default: 0};

  initial begin
    trace = $test$plusargs("snoop_trace");
    mesh_snp_valid = 0;
    mesh_snp_queue = '0;
    mesh_snp_line = '0;
    mesh_rel_valid = 0;
    mesh_rel_queue = '0;
    mesh_rel_head = '0;
  end

  // The east valid outputs are registers, so those seen at the first edge in reset left before it.
  always @(posedge core_clk) begin
    core_cycle++;
    if (active) begin
      if (!core_rst_n) begin
        reset_edges++;
        clear_edges = 0;
        queues_cleared = 0;
        if (mesh_snp_ready || mesh_rel_ready)
          fail($sformatf("ready high at edge %0d of a core reset: snoop %b release %b", reset_edges, mesh_snp_ready, mesh_rel_ready));
        if (reset_edges == 1) begin
          observe();
        end else begin
          if (reset_edges == 2) begin
            core_resetting = 1;
            board.core_reset();
          end
          idle_outputs("in core reset");
        end
      end else if (clear_edges >= 0) begin
        reset_edges = 0;
        clear_edges++;
        after_reset();
      end else begin
        observe();
      end
      drive();
    end
  end

  task automatic idle_outputs(string when);
    if (mesh_wr_valid || mesh_tail_valid || mesh_snp_rsp_valid)
      fail($sformatf("east outputs active %s: wr %b tail %b response %b", when, mesh_wr_valid, mesh_tail_valid, mesh_snp_rsp_valid));
  endtask

  // Both ready signals rise together once the queues are cleared, at a ready edge counted from the release.
  task automatic after_reset();
    int rise = clear_edges - 1;
    if (!mesh_snp_ready && !mesh_rel_ready) begin
      idle_outputs("while the queues are cleared");
      if (rise > CLEAR_CYCLES_MAX) begin
        fail($sformatf("east ready still low %0d cycles after the core reset", rise));
        clear_edges = -1;
      end
      return;
    end
    if (mesh_snp_ready != mesh_rel_ready) fail($sformatf("snoop ready %b and release ready %b rose apart after a core reset", mesh_snp_ready, mesh_rel_ready));
    if (rise < CLEAR_CYCLES_MIN || rise > CLEAR_CYCLES_MAX)
      fail($sformatf("east ready rose %0d cycles after the core reset, not %0d to %0d", rise, CLEAR_CYCLES_MIN, CLEAR_CYCLES_MAX));
    if (rise < clear_fewest) clear_fewest = rise;
    if (rise > clear_most) clear_most = rise;
    clear_edges = -1;
    since_snoop = -1;
    queues_cleared = 1;
    observe();
  endtask

  // Snoop ready is low for two or three cycles after each snoop taken, and otherwise high.
  task automatic check_spacing();
    if (trace && (mesh_snp_valid || !mesh_snp_ready || since_snoop >= 0))
      $display("snoop %0t cycle %0d: valid %b ready %b queue %0d line %0d, %0d cycles after the last taken",
               $time, core_cycle, mesh_snp_valid, mesh_snp_ready, mesh_snp_queue, mesh_snp_line, since_snoop);
    if (since_snoop >= 0) since_snoop++;
    if (since_snoop >= 1 && since_snoop <= SNOOP_SPACING_MIN) begin
      if (mesh_snp_ready) fail($sformatf("snoop ready high %0d cycles after a snoop was taken", since_snoop));
    end else if (since_snoop >= 1 && since_snoop <= SNOOP_SPACING_MAX) begin
      if (!mesh_snp_ready) spacing_seen[SNOOP_SPACING_MAX]++;
      else spacing_seen[since_snoop - 1]++;
    end else if (!mesh_snp_ready) begin
      fail(since_snoop < 0 ? "snoop ready low with no snoop taken since the queues were cleared"
                           : $sformatf("snoop ready low %0d cycles after a snoop was taken", since_snoop));
    end
    if (mesh_snp_ready && since_snoop == SNOOP_SPACING_MIN + 1) since_snoop = -1;
    if (since_snoop > SNOOP_SPACING_MAX) since_snoop = -1;
    if (mesh_snp_valid && mesh_snp_ready) since_snoop = 0;
  endtask

  task automatic observe();
    if ($isunknown({mesh_wr_valid, mesh_tail_valid, mesh_snp_rsp_valid, mesh_snp_ready, mesh_rel_ready}))
      fail("east control outputs unknown");
    if (core_rst_n) check_spacing();
    if (mesh_wr_valid) begin
      if ($isunknown({mesh_wr_addr, mesh_wr_data})) fail("line write carries unknown bits");
      board.line_written(mesh_wr_addr, mesh_wr_data, core_cycle);
    end
    if (mesh_tail_valid) board.tail_update(int'(mesh_tail_queue), int'(mesh_tail_ptr), mesh_tail_abort, core_cycle);
    if (mesh_snp_valid && mesh_snp_ready) board.snoop_taken(int'(mesh_snp_queue), int'(mesh_snp_line), core_cycle);
    if (mesh_snp_rsp_valid)
      board.snoop_response(int'(mesh_snp_rsp_queue), mesh_snp_rsp_hit, int'(mesh_snp_rsp_fill), mesh_snp_rsp_data, core_cycle);
    if (mesh_rel_valid && mesh_rel_ready) board.release_taken(int'(mesh_rel_queue), int'(mesh_rel_head), core_cycle);
    if (!mesh_snp_ready) snoop_ready_low++;
    if (!mesh_rel_ready) release_ready_low++;
    board.tick(core_cycle);
  endtask

  // A request stays on the bus until it is taken. Requests are offered in reset too.
  task automatic drive();
    bit snoop_taken = mesh_snp_valid && mesh_snp_ready && !core_resetting;
    bit release_taken = mesh_rel_valid && mesh_rel_ready && !core_resetting;
    int unsigned head;
    int q;
    if (snoop_taken) snoop_hold = 0;
    if (release_taken) release_hold = 0;

    // The consumer's releases name heads of the queues as they were, so a core reset takes them back.
    if (core_resetting) begin
      if (!snoop_hold) mesh_snp_valid <= 0;
      if (!release_hold) mesh_rel_valid <= 0;
      return;
    end
    if (!mesh_snp_valid || snoop_taken) begin
      if (!snoop_hold && snoop_queues.size() > 0 && $urandom_range(99) < snoop_percent) begin
        int choice = $urandom_range(9);
        int unsigned line;
        q = snoop_queues[$urandom_range(snoop_queues.size() - 1)];
        line = (board.queues[q].tail >> 6) & LINE_MASK;
        if (choice == 7) line = (line - 1) & LINE_MASK;
        else if (choice == 8) line = (line + 1) & LINE_MASK;
        else if (choice == 9) line = $urandom_range(LINE_MASK);
        mesh_snp_valid <= 1;
        mesh_snp_queue <= 8'(q);
        mesh_snp_line <= 13'(line);
      end else if (!snoop_hold) begin
        mesh_snp_valid <= 0;
      end
    end
    if ((!mesh_rel_valid || release_taken) && script_queue.size() > 0 && !release_hold) begin
      if (script_wait < script_gap[0]) begin
        script_wait++;
        mesh_rel_valid <= 0;
      end else begin
        void'(script_gap.pop_front());
        mesh_rel_valid <= 1;
        mesh_rel_queue <= 8'(script_queue.pop_front());
        mesh_rel_head <= 13'(script_head.pop_front());
        script_wait = 0;
      end
    end else if (!mesh_rel_valid || release_taken) begin
      q = release_hold ? -1 : board.next_release(core_cycle + 1, head);
      if (q < 0 && !release_hold) q = next_advance(head);
      // a release that repeats the head already released changes nothing, and keeps the buffer busy
      if (q < 0 && release_flood && release_queues.size() > 0) begin
        q = release_queues[$urandom_range(release_queues.size() - 1)];
        head = board.queues[q].head_line;
      end
      if (q >= 0) begin
        mesh_rel_valid <= 1;
        mesh_rel_queue <= 8'(q);
        mesh_rel_head <= 13'(head);
      end else if (!release_hold) begin
        mesh_rel_valid <= 0;
      end
    end
  endtask

  // The next queue in turn whose head is behind its tail's line, released one line further.
  function automatic int next_advance(output int unsigned head);
    for (int k = 0; k < advance_queues.size(); k++) begin
      int index = (advance_turn + k) % advance_queues.size();
      int q = advance_queues[index];
      if (board.queues[q].head_line != ((board.queues[q].tail >> 6) & LINE_MASK)) begin
        head = (board.queues[q].head_line + 1) & LINE_MASK;
        advance_turn = index + 1;
        return q;
      end
    end
    return -1;
  endfunction

  // a request offered through a reset, taken when ready first rises
  task automatic offer_snoop(int q, int unsigned line);
    snoop_hold = 1;
    mesh_snp_valid <= 1;
    mesh_snp_queue <= 8'(q);
    mesh_snp_line <= 13'(line);
  endtask

  task automatic offer_release(int q, int unsigned head);
    release_hold = 1;
    mesh_rel_valid <= 1;
    mesh_rel_queue <= 8'(q);
    mesh_rel_head <= 13'(head);
  endtask

endmodule
