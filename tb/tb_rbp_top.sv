// Self-checking testbench of rbp_top

module tb_rbp_top;

  import rbp_tb_pkg::*;

  // clocks and resets
  logic       core_clk;
  logic       ring_clk;
  logic [3:0] rx_clk;
  logic       core_rst_n = 1;
  logic       ring_rst_n = 1;
  logic [3:0] rx_rst_n = '1;

  // links
  logic [3:0]   rx_flit_valid;
  logic [127:0] rx_flit_data [4];
  logic [3:0]   rx_credit;
  logic [3:0]   rx_ready;

  // east edge
  logic         mesh_snp_valid;
  logic [7:0]   mesh_snp_queue;
  logic [12:0]  mesh_snp_line;
  logic         mesh_snp_ready;
  logic         mesh_rel_valid;
  logic [7:0]   mesh_rel_queue;
  logic [12:0]  mesh_rel_head;
  logic         mesh_rel_ready;
  logic         mesh_wr_valid;
  logic [33:0]  mesh_wr_addr;
  logic [511:0] mesh_wr_data;
  logic         mesh_tail_valid;
  logic [7:0]   mesh_tail_queue;
  logic [18:0]  mesh_tail_ptr;
  logic         mesh_tail_abort;
  logic         mesh_snp_rsp_valid;
  logic         mesh_snp_rsp_hit;
  logic [7:0]   mesh_snp_rsp_queue;
  logic [5:0]   mesh_snp_rsp_fill;
  logic [511:0] mesh_snp_rsp_data;

  // ring
  logic        ring_in_valid;
  logic        ring_in_write;
  logic [1:0]  ring_in_status;
  logic [2:0]  ring_in_node;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [1:0]  ring_out_status;
  logic [2:0]  ring_out_node;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic [11:0] scan_out;

  clock_source u_core_clock (.clock(core_clk));
  clock_source u_ring_clock (.clock(ring_clk));
  clock_source u_rx_clock0 (.clock(rx_clk[0]));
  clock_source u_rx_clock1 (.clock(rx_clk[1]));
  clock_source u_rx_clock2 (.clock(rx_clk[2]));
  clock_source u_rx_clock3 (.clock(rx_clk[3]));

  rbp_top dut (
    .rx_clk0            (rx_clk[0]),
    .rx_rst_n0          (rx_rst_n[0]),
    .rx0_flit_valid     (rx_flit_valid[0]),
    .rx0_flit_data      (rx_flit_data[0]),
    .rx0_credit         (rx_credit[0]),
    .rx0_ready          (rx_ready[0]),
    .rx_clk1            (rx_clk[1]),
    .rx_rst_n1          (rx_rst_n[1]),
    .rx1_flit_valid     (rx_flit_valid[1]),
    .rx1_flit_data      (rx_flit_data[1]),
    .rx1_credit         (rx_credit[1]),
    .rx1_ready          (rx_ready[1]),
    .rx_clk2            (rx_clk[2]),
    .rx_rst_n2          (rx_rst_n[2]),
    .rx2_flit_valid     (rx_flit_valid[2]),
    .rx2_flit_data      (rx_flit_data[2]),
    .rx2_credit         (rx_credit[2]),
    .rx2_ready          (rx_ready[2]),
    .rx_clk3            (rx_clk[3]),
    .rx_rst_n3          (rx_rst_n[3]),
    .rx3_flit_valid     (rx_flit_valid[3]),
    .rx3_flit_data      (rx_flit_data[3]),
    .rx3_credit         (rx_credit[3]),
    .rx3_ready          (rx_ready[3]),
    .mesh_snp_valid     (mesh_snp_valid),
    .mesh_snp_queue     (mesh_snp_queue),
    .mesh_snp_line      (mesh_snp_line),
    .mesh_snp_ready     (mesh_snp_ready),
    .mesh_rel_valid     (mesh_rel_valid),
    .mesh_rel_queue     (mesh_rel_queue),
    .mesh_rel_head      (mesh_rel_head),
    .mesh_rel_ready     (mesh_rel_ready),
    .mesh_wr_valid      (mesh_wr_valid),
    .mesh_wr_addr       (mesh_wr_addr),
    .mesh_wr_data       (mesh_wr_data),
    .mesh_tail_valid    (mesh_tail_valid),
    .mesh_tail_queue    (mesh_tail_queue),
    .mesh_tail_ptr      (mesh_tail_ptr),
    .mesh_tail_abort    (mesh_tail_abort),
    .mesh_snp_rsp_valid (mesh_snp_rsp_valid),
    .mesh_snp_rsp_hit   (mesh_snp_rsp_hit),
    .mesh_snp_rsp_queue (mesh_snp_rsp_queue),
    .mesh_snp_rsp_fill  (mesh_snp_rsp_fill),
    .mesh_snp_rsp_data  (mesh_snp_rsp_data),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_status     (ring_in_status),
    .ring_in_node       (ring_in_node),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_status    (ring_out_status),
    .ring_out_node      (ring_out_node),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (12'd0),
    .scan_out           (scan_out)
  );

  link_model #(.PORT(0)) u_link0 (.rx_clk(rx_clk[0]), .rx_ready(rx_ready[0]), .rx_credit(rx_credit[0]), .flit_valid(rx_flit_valid[0]), .flit_data(rx_flit_data[0]));
  link_model #(.PORT(1)) u_link1 (.rx_clk(rx_clk[1]), .rx_ready(rx_ready[1]), .rx_credit(rx_credit[1]), .flit_valid(rx_flit_valid[1]), .flit_data(rx_flit_data[1]));
  link_model #(.PORT(2)) u_link2 (.rx_clk(rx_clk[2]), .rx_ready(rx_ready[2]), .rx_credit(rx_credit[2]), .flit_valid(rx_flit_valid[2]), .flit_data(rx_flit_data[2]));
  link_model #(.PORT(3)) u_link3 (.rx_clk(rx_clk[3]), .rx_ready(rx_ready[3]), .rx_credit(rx_credit[3]), .flit_valid(rx_flit_valid[3]), .flit_data(rx_flit_data[3]));

  mesh_model u_mesh (.*);

  ring_controller u_ring (.*);

  string test = "workload";
  real period_ns = 0.8888;
  bit [1:0] base_top;
  int epoch [QUEUES];
  bit checking = 0;

  // ready falls only in a reset, at once, and is low while the logic behind the port is

  int rx_reset_edges [4] = '{default: 0};
  int core_reset_rx_edges [4] = '{default: 0};
  bit core_reset_just_asserted = 0;
  bit ready_before [4] = '{default: 0};
  int rx_release_edges [4] = '{default: -1};
  int rx_rise_fewest = 1 << 30;
  int rx_rise_most = 0;
  int rx_rise_last [4] = '{default: -1};

  for (genvar p = 0; p < 4; p++) begin : g_ready
    // An rx edge in the same time step as a core reset's assertion reads ready from before the reset, so it counts
    // as an edge before the reset.
    always @(posedge rx_clk[p]) begin
      rx_reset_edges[p] = rx_rst_n[p] ? 0 : rx_reset_edges[p] + 1;
      core_reset_rx_edges[p] = core_rst_n || core_reset_just_asserted ? 0 : core_reset_rx_edges[p] + 1;
      if (checking) begin
        if ($isunknown({rx_ready[p], rx_credit[p]})) fail($sformatf("port %0d ready or credit unknown", p));
        if (ready_before[p] && !rx_ready[p] && !ready_may_fall[p]) fail($sformatf("port %0d ready fell outside any reset", p));
        if (rx_ready[p] && rx_reset_edges[p] >= 1) fail($sformatf("port %0d ready high at edge %0d of its link reset", p, rx_reset_edges[p]));
        if (rx_ready[p] && core_reset_rx_edges[p] >= 1) fail($sformatf("port %0d ready high at edge %0d of a core reset", p, core_reset_rx_edges[p]));
        if (rx_ready[p] && !queues_cleared && !core_reset_just_asserted) fail($sformatf("port %0d ready high before the queue state was cleared", p));
        if (rx_release_edges[p] >= 0) rx_ready_rise(p);
      end
      ready_before[p] = rx_ready[p];
    end
  end

  // Ready is a register, so when it is first seen high at edge n after the release it rose at edge n - 1.
  function automatic void rx_ready_rise(int p);
    int rise;
    rx_release_edges[p]++;
    rise = rx_release_edges[p] - 1;
    if (!rx_ready[p]) begin
      if (rise >= RX_READY_RISE_MAX) begin
        fail($sformatf("port %0d ready still low %0d rx cycles after its link reset", p, rise));
        rx_release_edges[p] = -1;
      end
      return;
    end
    if (rise < RX_READY_RISE_MIN) fail($sformatf("port %0d ready rose %0d rx cycles after its link reset, before %0d", p, rise, RX_READY_RISE_MIN));
    rx_rise_last[p] = rise;
    if (rise < rx_rise_fewest) rx_rise_fewest = rise;
    if (rise > rx_rise_most) rx_rise_most = rise;
    rx_release_edges[p] = -1;
  endfunction

  // clocks

  function automatic longint offset_period(longint nominal_fs, int ppm);
    return nominal_fs + nominal_fs / 1_000_000 * ppm;
  endfunction

  task automatic start_clocks();
    void'($value$plusargs("period_ns=%f", period_ns));
    u_core_clock.period_fs = longint'(period_ns * 1.0e6 + 0.5);
    u_core_clock.phase_fs = 0;
    u_ring_clock.period_fs = 5_000_000;
    u_ring_clock.phase_fs = $urandom_range(4_999_000);
    u_rx_clock0.period_fs = offset_period(1_000_000, $urandom_range(400) - 200);
    u_rx_clock1.period_fs = offset_period(1_000_000, $urandom_range(400) - 200);
    u_rx_clock2.period_fs = offset_period(1_000_000, $urandom_range(400) - 200);
    u_rx_clock3.period_fs = offset_period(1_000_000, $urandom_range(400) - 200);
    u_rx_clock0.phase_fs = $urandom_range(999_000);
    u_rx_clock1.phase_fs = $urandom_range(999_000);
    u_rx_clock2.phase_fs = $urandom_range(999_000);
    u_rx_clock3.phase_fs = $urandom_range(999_000);
    u_core_clock.running = 1;
    u_ring_clock.running = 1;
    u_rx_clock0.running = 1;
    u_rx_clock1.running = 1;
    u_rx_clock2.running = 1;
    u_rx_clock3.running = 1;
  endtask

  // waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waiting on a clock picked by a variable index fails in Verilator, so each port's edge is named.
  task automatic rx_edge(int p);
    case (p)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  task automatic rx_cycles(int p, int count);
    repeat (count) rx_edge(p);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // a random point inside the current cycle of a clock of the given period
  task automatic within_cycle(real cycle_ns);
    #(cycle_ns * ($urandom_range(900) + 50) / 1000.0);
  endtask

  task automatic wait_core_ready();
    int unsigned status = 0;
    int tries = 0;
    while (!status[0] && tries < 200) begin
      u_ring.read_register(0, REG_STATUS, status);
      tries++;
    end
    if (!status[0]) fail("STATUS never showed the queue state cleared");
    for (int p = 0; p < 4; p++) wait_port_ready(p);
  endtask

  task automatic wait_port_ready(int p);
    for (int i = 0; i < 2000 && !rx_ready[p]; i++) rx_edge(p);
    if (!rx_ready[p]) fail($sformatf("port %0d ready never rose", p));
  endtask

  // queues

  function automatic bit [33:0] queue_base(int q);
    return {base_top, 12'(epoch[q]), 8'(q), 12'h000};
  endfunction

  task automatic setup_queue(int q, int size, bit enable = 1);
    epoch[q] = (epoch[q] + 1) & 12'hfff;
    u_ring.configure(q, queue_base(q), size, enable);
  endtask

  task automatic send(int p, int q, int length);
    board.traffic[p].directed_queue.push_back(q);
    board.traffic[p].directed_length.push_back(length);
  endtask

  task automatic traffic(int p, int queues[$], int min_length, int max_length, int zero_percent = 0, bit residue = 0);
    board.traffic[p].queues = queues;
    board.traffic[p].min_length = min_length;
    board.traffic[p].max_length = max_length;
    board.traffic[p].zero_percent = zero_percent;
    board.traffic[p].residue = residue;
    board.traffic[p].running = 1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) board.traffic[p].running = 0;
  endtask

  function automatic bit links_idle();
    for (int p = 0; p < 4; p++) if (board.traffic[p].directed_queue.size() > 0) return 0;
    return u_link0.idle() && u_link1.idle() && u_link2.idle() && u_link3.idle();
  endfunction

  function automatic bit link_idle(int p);
    case (p)
      0: return u_link0.idle();
      1: return u_link1.idle();
      2: return u_link2.idle();
      default: return u_link3.idle();
    endcase
  endfunction

  // until one port has sent all its listed messages
  task automatic wait_listed(int p, int limit_ns);
    for (int i = 0; i < limit_ns && (board.traffic[p].directed_queue.size() > 0 || !link_idle(p)); i++) #1;
    if (board.traffic[p].directed_queue.size() > 0 || !link_idle(p)) fail($sformatf("port %0d still sending its listed messages", p));
  endtask

  // until no message that must reach a queue is still on its way, and then long enough for any other
  task automatic wait_queue_quiet(int q);
    for (int i = 0; i < 8000; i++) begin
      bit busy = 0;
      for (int p = 0; p < 4; p++) begin
        if (board.presenting[p] != null && board.presenting[p].queue == q) busy = 1;
        for (int j = board.first_open[p]; j < board.by_port[p].size(); j++) begin
          Message m = board.by_port[p][j];
          if (m.fate == PENDING && m.queue == q && !m.can_drop && !m.can_lose) busy = 1;
        end
      end
      if (!busy) break;
      @(posedge core_clk);
    end
    core_cycles(1000);
  endtask

  task automatic wait_sent(int limit_ns);
    for (int i = 0; i < limit_ns && !links_idle(); i++) #1;
    if (!links_idle()) fail("links still sending at the end of the test");
  endtask

  task automatic drain();
    stop_traffic();
    wait_sent(40000);
    for (int i = 0; i < 40000 && board.open_messages() > 0; i++) @(posedge core_clk);
    u_mesh.snoop_percent = 0;
    core_cycles(1000);
  endtask

  // counters and status over the ring

  task automatic check_counters();
    int unsigned value;
    int expected [8];
    int uncertain [8];
    string names [8] = '{"grants", "drops for a disabled queue", "drops for length", "tail updates", "aborts", "snoops",
                         "snoop hits", "releases"};
    string port_names [4] = '{"flits accepted", "messages framed", "messages dropped", "messages aborted"};
    expected = '{board.grants, board.drops_disabled, board.drops_length, board.tail_updates, board.aborts, board.snoops_taken,
                 board.snoop_hits, board.releases};
    uncertain = '{0, board.uncertain_disabled, board.uncertain_length, 0, 0, 0, 0, 0};
    for (int i = 0; i < 8; i++) begin
      u_ring.read_register(0, REG_COUNTERS + 4 * i, value);
      if (value > expected[i] || value < expected[i] - uncertain[i])
        fail($sformatf("counter of %s reads %0d, expected %0d%s", names[i], value, expected[i],
                       uncertain[i] > 0 ? $sformatf(" less at most %0d", uncertain[i]) : ""));
    end
    for (int p = 0; p < 4; p++) begin
      int port_expected [4];
      int port_uncertain [4];
      port_expected[0] = board.port_flits[p];
      port_expected[1] = board.headers_read(p);
      port_expected[2] = board.port_drops[p];
      port_expected[3] = board.port_aborts[p];
      port_uncertain = '{0, board.uncertain_port[p], board.uncertain_port[p], 0};
      for (int i = 0; i < 4; i++) begin
        u_ring.read_register(p + 1, REG_PORT_COUNTERS + 4 * i, value);
        if (value > port_expected[i] + (i == 1 ? board.headers_taken[p] : 0) || value < port_expected[i] - port_uncertain[i])
          fail($sformatf("port %0d counter of %s reads %0d, expected %0d%s", p, port_names[i], value, port_expected[i],
                         port_uncertain[i] > 0 ? $sformatf(" less at most %0d", port_uncertain[i]) : ""));
      end
    end
  endtask

  task automatic check_port_status();
    int unsigned value;
    for (int p = 0; p < 4; p++) begin
      u_ring.read_register(p + 1, REG_PORT_STATUS, value);
      if (value[0] != 1 || value[14:8] != 0 || value[17:16] != 2'(p))
        fail($sformatf("port %0d STATUS reads %h, expected ready, an empty buffer and port number %0d", p, value, p));
    end
  endtask

  task automatic check_context(int q, bit enable, int unsigned tail, int unsigned head, bit check_base = 1);
    bit [33:0] base;
    int size;
    bit enabled;
    int unsigned tail_seen;
    int unsigned head_seen;
    u_ring.read_context(q, base, size, enabled, tail_seen, head_seen);
    if (enabled != enable || tail_seen != tail || head_seen != head)
      fail($sformatf("queue %0d context reads enable %0d tail %h head %h, expected %0d %h %h", q, enabled, tail_seen, head_seen, enable, tail, head));
    if (check_base && (base != board.queues[q].base || size != board.queues[q].size))
      fail($sformatf("queue %0d context reads base %h size %0d, expected %h %0d", q, base, size, board.queues[q].base, board.queues[q].size));
  endtask

  // Tail and head of the queues in use read back as the scoreboard has them.
  task automatic check_queues(int most);
    int checked = 0;
    for (int q = $urandom_range(QUEUES - 1), n = 0; n < QUEUES && checked < most; q = (q + 1) % QUEUES, n++) begin
      if (!board.queues[q].configured) continue;
      check_context(q, board.queues[q].enabled, board.queues[q].tail, board.queues[q].head_line << 6);
      checked++;
    end
  endtask

  // figures seen, on lines that the verdict skips
  function automatic void report_timing();
    if (rx_rise_most > 0) $display("- link ready rose %0d to %0d rx cycles after a link reset", rx_rise_fewest, rx_rise_most);
    if (u_mesh.clear_most > 0) $display("- east ready rose %0d to %0d cycles after a core reset", u_mesh.clear_fewest, u_mesh.clear_most);
    if (board.snoops_taken > 0)
      $display("- snoop ready low for 2 cycles %0d times, 3 cycles %0d times", u_mesh.spacing_seen[2], u_mesh.spacing_seen[3]);
  endfunction

  task automatic finish_run();
    drain();
    check_queues(test == "workload" ? 16 : QUEUES);
    board.final_check();
    for (int p = 0; p < 4; p++) if (board.port_headers[p] == 0) fail($sformatf("port %0d carried no message in this run", p));
    if (board.tail_updates == 0) fail("no message reached a queue in this run");
    check_counters();
    check_port_status();
    report_timing();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d error(s)", errors);
    $finish;
  endtask

  // resets

  // An rx edge after which, three rx edges on, a core_clk edge follows within 20 to 150 ps. Where the two periods
  // leave no phase in that window (at 0.8 ns against 1.0 ns the phase takes four values 200 ps apart), the first
  // pass finds the closest phase from 20 ps on, and the second waits for it.
  task automatic wait_quick_phase(int p);
    longint closest = -1;
    for (int i = 0; i < 200; i++) begin
      longint third;
      longint core_next;
      longint gap;
      rx_edge(p);
      third = rx_rise_fs(p) + 3 * rx_period_fs(p);
      core_next = u_core_clock.rise_fs + ((third - u_core_clock.rise_fs) / u_core_clock.period_fs + 1) * u_core_clock.period_fs;
      gap = core_next - third;
      if (gap >= 20_000 && gap <= 150_000) return;
      if (i >= 100 && gap >= 20_000 && gap <= closest + 20_000) return;
      if (i < 100 && gap >= 20_000 && (closest < 0 || gap < closest)) closest = gap;
    end
    fail($sformatf("bench: no rx edge of port %0d found with the core edge close behind", p));
  endtask

  function automatic longint rx_rise_fs(int p);
    case (p)
      0: return u_rx_clock0.rise_fs;
      1: return u_rx_clock1.rise_fs;
      2: return u_rx_clock2.rise_fs;
      default: return u_rx_clock3.rise_fs;
    endcase
  endfunction

  function automatic longint rx_period_fs(int p);
    case (p)
      0: return u_rx_clock0.period_fs;
      1: return u_rx_clock1.period_fs;
      2: return u_rx_clock2.period_fs;
      default: return u_rx_clock3.period_fs;
    endcase
  endfunction

  // Ready rises after one more exchange with the core side that follows the release, so its rise moves with the
  // phase of core_clk. With quick_phase the release is placed so that a core edge comes just after the third rx edge,
  // where that exchange is quickest.
  task automatic rx_reset(int p, int cycles, bit quick_phase = 0);
    rx_edge(p);
    within_cycle(1.0);
    ready_may_fall[p] = 1;
    rx_rst_n[p] = 0;
    rx_reset_asserted[p] = 1;
    board.rx_reset(p);
    #0.001;
    if (checking && rx_ready[p]) fail($sformatf("port %0d ready did not fall with its link reset", p));
    rx_cycles(p, cycles);
    if (quick_phase) wait_quick_phase(p);
    within_cycle(1.0);
    rx_rst_n[p] = 1;
    rx_reset_asserted[p] = 0;
    rx_release_edges[p] = core_rst_n && queues_cleared ? 0 : -1;
    fork
      begin
        wait_port_ready(p);
        ready_may_fall[p] = 0;
      end
    join_none
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    within_cycle(period_ns);
    for (int p = 0; p < 4; p++) ready_may_fall[p] = 1;
    core_rst_n = 0;
    core_reset_just_asserted = 1;
    core_reset_asserted = 1;
    queues_cleared = 0;
    rx_release_edges = '{default: -1};
    #0.001;
    core_reset_just_asserted = 0;
    for (int p = 0; p < 4; p++)
      if (checking && rx_ready[p]) fail($sformatf("port %0d ready did not fall with the core reset", p));
    if (checking && mesh_snp_ready) fail("snoop ready did not fall with the core reset");
    core_cycles(cycles);
    within_cycle(period_ns);
    core_rst_n = 1;
    core_reset_asserted = 0;
    core_resetting = 0;
    u_ring.forget();
    after_core_reset();
  endtask

  task automatic after_core_reset();
    fork
      for (int p = 0; p < 4; p++) begin
        wait_port_ready(p);
        ready_may_fall[p] = 0;
      end
    join_none
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    within_cycle(5.0);
    u_ring.lost_allowed = 1;
    ring_rst_n = 0;
    ring_cycles(cycles);
    within_cycle(5.0);
    ring_rst_n = 1;
    u_ring.forget();
  endtask

  // tests

  localparam real WINDOW_NS = 4000.0;

  task automatic run_workload();
    int queues [$];
    int order [$];
    int size [QUEUES];
    longint flits_before;
    longint flits_after;
    real gbps;
    real ceiling;
    for (int q = 0; q < QUEUES; q++) begin
      size[q] = $urandom_range(8, 5);
      queues.push_back(q);
    end
    for (int s = 5; s <= 8; s++) for (int q = 0; q < QUEUES; q++) if (size[q] == s) order.push_back(q);
    foreach (order[i]) setup_queue(order[i], size[order[i]]);
    core_cycles(100);
    u_mesh.snoop_queues = queues;
    u_mesh.snoop_percent = 2;
    for (int p = 0; p < 4; p++) traffic(p, queues, 64, 1024);
    #1500;
    flits_before = u_link0.accepted + u_link1.accepted + u_link2.accepted + u_link3.accepted;
    #(WINDOW_NS);
    flits_after = u_link0.accepted + u_link1.accepted + u_link2.accepted + u_link3.accepted;
    gbps = real'(flits_after - flits_before) * 128.0 / WINDOW_NS;
    ceiling = 128.0e6 * (1.0 / u_rx_clock0.period_fs + 1.0 / u_rx_clock1.period_fs + 1.0 / u_rx_clock2.period_fs + 1.0 / u_rx_clock3.period_fs);
    $display("link clocks allow %.2f Gb/s", ceiling);
    $display("FIGURE rx_gbps %.2f", gbps);
    if (gbps < 511.5) fail($sformatf("workload accepted %.2f Gb/s, under the 511.5 Gb/s bar", gbps));
  endtask

  task automatic run_lengths();
    int short_lengths [$] = '{0, 1, 15, 16, 17, 31, 33, 47, 48, 49, 63};
    // one queue for each port, so that ports never share a (queue, length)
    setup_queue(1, 1);
    setup_queue(2, 2);
    setup_queue(3, 11);
    setup_queue(4, 4);
    setup_queue(5, 3);
    setup_queue(6, 6, 0);
    core_cycles(100);

    // size 1: 128 bytes, so 64 is the longest accepted
    foreach (short_lengths[i]) send(0, 1, short_lengths[i]);
    send(0, 1, 64);
    send(0, 1, 65);
    send(0, 1, 128);
    send(0, 1, 64);
    send(0, 1, 0);
    send(0, 1, 64);

    // size 2: 256 bytes
    send(1, 2, 192);
    send(1, 2, 193);
    send(1, 2, 256);
    send(1, 2, 0);
    send(1, 2, 191);
    send(1, 2, 1);
    send(1, 2, 192);
    send(1, 6, 0);
    send(1, 6, 100);

    // the longest message, to a queue of 2^11 lines
    send(2, 3, 65535);
    send(2, 3, 0);
    send(2, 3, 17);

    // size 4: 1024 bytes
    send(3, 4, 960);
    send(3, 4, 961);
    send(3, 4, 1024);
    send(3, 4, 959);
    send(3, 4, 0);
    for (int i = 0; i < 60; i++) send(3, 5, $urandom_range(200));
    for (int i = 0; i < 40; i++) send(0, 1, $urandom_range(64));
    for (int i = 0; i < 40; i++) send(1, 2, $urandom_range(192));
  endtask

  task automatic run_shared_queue();
    int all [$] = '{10, 11, 12};
    int lengths [$] = '{8, 64, 20, 44, 4, 60, 16, 48, 32, 36, 12, 52, 80, 120, 8, 64, 4, 60, 72, 56, 0, 64, 24, 40};
    setup_queue(10, 6);
    setup_queue(11, 3);
    setup_queue(12, 5);
    core_cycles(100);

    // every port on one queue, lengths told apart by port
    for (int p = 0; p < 4; p++) traffic(p, '{10}, 0, 100, 5, 1);
    #2000;
    stop_traffic();
    wait_sent(4000);

    // Back-to-back messages of one port meet in the merge loop, and a straddling last flit spills.
    // Port 0 keeps to multiples of 4, which the other ports' lengths never are.
    foreach (lengths[i]) send(0, 11, lengths[i]);
    for (int p = 1; p < 4; p++) traffic(p, '{11}, 1, 40, 0, 1);
    wait_listed(0, 6000);
    stop_traffic();
    wait_sent(4000);

    // a completing merge with spill, then at once another merge to the queue
    for (int i = 0; i < 12; i++) begin
      send(0, 12, 8);
      send(0, 12, 64);
      send(0, 12, 4 * i + 4);
      send(0, 12, 60 - 4 * i);
    end
    for (int p = 1; p < 4; p++) traffic(p, all, 1, 160, 3, 1);
    #2500;
  endtask

  task automatic run_snoops();
    int queues [$] = '{20, 21, 22, 23, 24, 25, 26, 27};
    int bank_zero [$] = '{20, 22, 24, 26};
    longint count_before;
    for (int i = 0; i < 8; i++) setup_queue(queues[i], 3 + i % 4);
    setup_queue(28, 4, 0);
    core_cycles(100);
    u_mesh.snoop_queues = '{20, 21, 22, 23, 24, 25, 26, 27, 28, 29};
    u_mesh.snoop_percent = 30;
    for (int p = 0; p < 4; p++) traffic(p, queues, 1, 200, 5);
    #2500;

    // a flood on bank 0 must not stop its merges
    u_mesh.snoop_queues = bank_zero;
    u_mesh.snoop_percent = 100;
    for (int p = 0; p < 4; p++) traffic(p, bank_zero, 1, 120);
    count_before = board.tail_count_by_bank[0];
    #2000;
    if (board.tail_count_by_bank[0] - count_before < 100)
      fail($sformatf("only %0d tail updates on bank 0 in 2 us of snoop flood", board.tail_count_by_bank[0] - count_before));
    u_mesh.snoop_queues = queues;
    u_mesh.snoop_percent = 20;
    for (int p = 0; p < 4; p++) traffic(p, queues, 1, 200, 5);
    #1000;
    if (u_mesh.snoop_ready_low == 0) fail("the snoop flood never found mesh_snp_ready low");
    if (board.snoop_hits == 0 || board.snoop_hits == board.snoops_taken)
      fail($sformatf("%0d of %0d snoops hit, so hits and misses were not both seen", board.snoop_hits, board.snoops_taken));
  endtask

  function automatic bit heads_at_tails(int queues[$]);
    foreach (queues[i]) if (board.queues[queues[i]].head_line != ((board.queues[queues[i]].tail >> 6) & LINE_MASK)) return 0;
    return 1;
  endfunction

  task automatic run_releases();
    int queues [$] = '{30, 31, 32, 33};
    int advancing [$] = '{36, 37, 38, 39};
    longint sent;
    longint ready_low;
    setup_queue(30, 1);
    setup_queue(31, 2);
    setup_queue(32, 3);
    setup_queue(33, 5);
    setup_queue(34, 3);
    foreach (advancing[i]) setup_queue(advancing[i], 6);
    core_cycles(100);

    // a slow consumer keeps the queues full
    board.prompt_release = 0;
    board.release_delay_min = 100;
    board.release_delay_max = 600;
    for (int p = 0; p < 4; p++) traffic(p, '{30, 31, 32, 33}, 0, 64, 5, 1);
    #2500;

    // one release for each line, then a release in every cycle while short messages keep the allocator busy
    board.prompt_release = 1;
    board.release_by_line = 1;
    for (int p = 0; p < 4; p++) traffic(p, queues, 1, 200, 0, 1);
    #1000;
    u_mesh.release_queues = '{30, 31, 32, 33, 35};
    u_mesh.release_flood = 1;
    for (int p = 0; p < 4; p++) traffic(p, '{33}, 1, 16, 0, 1);
    #1000;
    u_mesh.release_flood = 0;
    board.release_by_line = 0;
    if (u_mesh.release_ready_low == 0) fail("releases in every cycle never found mesh_rel_ready low");
    stop_traffic();
    wait_sent(4000);

    // Lines written with their releases held back, then released one line at a time, round robin, in consecutive
    // cycles while the allocator is kept busy. Most releases then meet their own queue's entry with the other
    // queues' entries waiting beside it.
    foreach (advancing[i]) board.release_held[advancing[i]] = 1;
    for (int p = 0; p < 4; p++) for (int i = 0; i < 12; i++) send(p, advancing[p], $urandom_range(320, 100));
    for (int p = 0; p < 4; p++) wait_listed(p, 8000);
    for (int i = 0; i < 4000 && board.open_messages() > 0; i++) @(posedge core_clk);
    for (int p = 0; p < 4; p++) traffic(p, '{33}, 1, 16, 0, 1);
    #300;
    ready_low = u_mesh.release_ready_low;
    u_mesh.advance_queues = advancing;
    for (int i = 0; i < 4000 && !heads_at_tails(advancing); i++) @(posedge core_clk);
    if (!heads_at_tails(advancing)) fail("releases one line at a time never reached the tails");
    if (u_mesh.release_ready_low == ready_low) fail("releases one line at a time never found mesh_rel_ready low");
    u_mesh.advance_queues.delete();
    board.release_held.delete();
    stop_traffic();
    wait_sent(4000);

    // A large message holds its queue against small ones of other ports.
    board.prompt_release = 0;
    board.release_delay_min = 50;
    board.release_delay_max = 200;
    for (int p = 1; p < 4; p++) traffic(p, '{34}, 16, 48, 0, 1);
    #500;
    sent = board.messages.size();
    send(0, 34, 448);
    #3000;
    for (int i = sent; i < board.messages.size(); i++) begin
      Message m = board.messages[i];
      if (m.port == 0 && m.length == 448 && m.fate != GRANTED)
        fail($sformatf("%s still waits after 3 us among small messages", m.name()));
    end
    stop_traffic();
    wait_sent(4000);
    for (int i = 0; i < 4000 && board.open_messages() > 0; i++) @(posedge core_clk);
    core_cycles(1000);
    check_queues(QUEUES);
    release_groups();
  endtask

  // Releases of four queues in consecutive cycles fill the release buffer while short messages keep the allocator
  // reading heads, and a second release of one of them follows once the buffer has begun to drain. It can then meet
  // its queue's first release still buffered while the entries ahead of it have been written, and every head must
  // read back as its queue's newest release.
  task automatic release_groups();
    int group [4] = '{36, 37, 38, 39};
    board.prompt_release = 1;
    foreach (group[i]) board.release_held[group[i]] = 1;
    for (int i = 0; i < 16; i++) for (int p = 0; p < 4; p++) send(p, group[p], 200 + 10 * p + i);
    for (int p = 0; p < 4; p++) wait_listed(p, 8000);
    for (int i = 0; i < 4000 && board.open_messages() > 0; i++) @(posedge core_clk);
    for (int p = 0; p < 4; p++) traffic(p, '{33}, 1, 16, 0, 1);
    #300;
    for (int burst = 0; burst < 16; burst++) begin
      int again = group[1 + burst % 3];
      int unsigned heads [4];
      phase = $sformatf("release group %0d", burst);
      foreach (group[i]) heads[i] = board.queues[group[i]].head_line;
      u_mesh.script_queue.delete();
      u_mesh.script_head.delete();
      u_mesh.script_gap.delete();
      for (int i = 0; i < 4; i++) begin
        u_mesh.script_queue.push_back(group[(burst + i) % 4]);
        u_mesh.script_head.push_back((heads[(burst + i) % 4] + 1) & LINE_MASK);
        u_mesh.script_gap.push_back(0);
      end
      u_mesh.script_queue.push_back(again);
      u_mesh.script_head.push_back((board.queues[again].head_line + 2) & LINE_MASK);
      u_mesh.script_gap.push_back(burst / 3);
      for (int i = 0; i < 200 && u_mesh.script_queue.size() > 0; i++) @(posedge core_clk);
      core_cycles(10);
      foreach (group[i]) check_context(group[i], 1, board.queues[group[i]].tail, board.queues[group[i]].head_line << 6);
    end

    // Five rounds of the four queues in consecutive cycles, each release one line past its queue's last, fill
    // all four entries: the lowest drains first, so the entry filled last waits while the next round's release
    // of its queue replaces its head. Every queue's last release in the burst must be the head it reads.
    for (int burst = 0; burst < 4; burst++) begin
      int unsigned heads [4];
      phase = $sformatf("release rounds %0d", burst);
      foreach (group[i]) heads[i] = board.queues[group[i]].head_line;
      u_mesh.script_queue.delete();
      u_mesh.script_head.delete();
      u_mesh.script_gap.delete();
      for (int round = 1; round <= 5; round++) begin
        for (int i = 0; i < 4; i++) begin
          u_mesh.script_queue.push_back(group[(burst + i) % 4]);
          u_mesh.script_head.push_back((heads[(burst + i) % 4] + round) & LINE_MASK);
          u_mesh.script_gap.push_back(0);
        end
      end
      for (int i = 0; i < 200 && u_mesh.script_queue.size() > 0; i++) @(posedge core_clk);
      core_cycles(10);
      foreach (group[i]) check_context(group[i], 1, board.queues[group[i]].tail, board.queues[group[i]].head_line << 6);
    end
    board.release_held.delete();
    stop_traffic();
  endtask

  task automatic run_ring();
    int unsigned value;
    int status;
    bit [33:0] base;
    int size;
    bit enabled;
    int unsigned tail;
    int unsigned head;

    // node identities and refused accesses
    u_ring.read_register(0, REG_ID, value);
    if (value != 32'h5242_5030) fail($sformatf("top ID reads %h", value));
    for (int p = 0; p < 4; p++) begin
      u_ring.read_register(p + 1, REG_ID, value);
      if (value != 32'h5242_5031) fail($sformatf("port %0d ID reads %h", p, value));
    end
    u_ring.access(5, 0, REG_ID, 0, status, value);
    if (status != 0) fail($sformatf("node 5 answered status %0d, expected 0", status));
    u_ring.access(0, 1, REG_ID, 32'h1234, status, value);
    if (status != 3) fail($sformatf("write to the top ID answered status %0d, expected 3", status));
    for (int node = 0; node < 5; node++) begin
      u_ring.access(node, 0, 12'h7fc, 0, status, value);
      if (status != 3) fail($sformatf("read of an unused register of node %0d answered status %0d, expected 3", node, status));
      u_ring.access(node, 1, node == 0 ? REG_STATUS : REG_PORT_STATUS, 0, status, value);
      if (status != 3) fail($sformatf("write to the STATUS of node %0d answered status %0d, expected 3", node, status));
    end
    for (int p = 0; p < 4; p++) begin
      u_ring.access(p + 1, 1, REG_ID, 0, status, value);
      if (status != 3) fail($sformatf("write to the ID of port %0d answered status %0d, expected 3", p, status));
      u_ring.access(p + 1, 1, REG_PORT_COUNTERS + 4 * p, 0, status, value);
      if (status != 3) fail($sformatf("write to a counter of port %0d answered status %0d, expected 3", p, status));
    end
    for (int i = 0; i < 8; i++) begin
      u_ring.access(0, 1, REG_COUNTERS + 4 * i, 0, status, value);
      if (status != 3) fail($sformatf("write to top counter %0d answered status %0d, expected 3", i, status));
    end
    for (int address = REG_RD_LO; address <= REG_RD_HEAD; address += 4) begin
      u_ring.access(0, 1, address, 0, status, value);
      if (status != 3) fail($sformatf("write to the context read register %h answered status %0d, expected 3", address, status));
    end

    // a disabled queue drops, the others carry on
    setup_queue(40, 4);
    setup_queue(41, 5);
    setup_queue(42, 3);
    setup_queue(43, 6);
    setup_queue(44, 4, 0);
    core_cycles(100);
    for (int p = 0; p < 4; p++) traffic(p, '{40, 41, 42, 43, 44}, 0, 300, 5);
    #1000;

    // a new queue set up during traffic
    setup_queue(45, 5);
    check_context(45, 1, 0, 0);

    // the staged context registers read back as written
    u_ring.read_register(0, REG_QSEL, value);
    if (value != 45) fail($sformatf("QSEL reads %0d, expected 45", value));
    u_ring.read_register(0, REG_BASE_LO, value);
    if (value != board.queues[45].base[31:0]) fail($sformatf("CTX_BASE_LO reads %h, expected %h", value, board.queues[45].base[31:0]));
    u_ring.read_register(0, REG_BASE_HI, value);
    if (value != (32'(5) << 8 | 32'(board.queues[45].base[33:32])))
      fail($sformatf("CTX_BASE_HI reads %h, expected size 5 and base bits %0d", value, board.queues[45].base[33:32]));
    for (int p = 0; p < 4; p++) board.traffic[p].queues.push_back(45);
    #1000;

    // set and clear enable together leave the queue disabled
    setup_queue(46, 4);
    u_ring.command(46, CMD_SET_ENABLE | CMD_CLEAR_ENABLE);
    board.queues[46].enabled = 0;
    check_context(46, 0, 0, 0);
    setup_queue(46, 3, 0);
    u_ring.command(46, CMD_WRITE_CONTEXT | CMD_SET_ENABLE | CMD_CLEAR_ENABLE);
    check_context(46, 0, 0, 0);

    // a size above 12 is stored as 12
    u_ring.select(47);
    u_ring.write_register(0, REG_BASE_LO, 32'h0004_7000);
    u_ring.write_register(0, REG_BASE_HI, 15 << 8);
    u_ring.staged_base_high = -1;
    board.set_context(47, 34'h0004_7000, 12, 0);
    u_ring.command(47, CMD_WRITE_CONTEXT);
    check_context(47, 0, 0, 0);

    // size 0 drops every message for length but a zero-length one
    setup_queue(48, 0);
    core_cycles(200);
    send(0, 48, 0);
    send(0, 48, 1);
    send(0, 48, 64);
    send(0, 48, 0);
    #1000;

    // queue 41 disabled under traffic, drained, reset and set up again at a new base
    u_ring.command(41, CMD_CLEAR_ENABLE);
    board.queues[41].enabled = 0;
    #1000;
    for (int p = 0; p < 4; p++) board.traffic[p].queues = '{40, 42, 43, 44, 45};
    wait_queue_quiet(41);
    check_context(41, 0, board.queues[41].tail, board.queues[41].head_line << 6);
    u_ring.command(41, CMD_RESET_POINTERS);
    board.reset_pointers(41);
    check_context(41, 0, 0, 0);
    setup_queue(41, 4);
    check_context(41, 1, 0, 0);
    for (int p = 0; p < 4; p++) board.traffic[p].queues.push_back(41);
    #1500;
    stop_traffic();
    wait_sent(4000);
    for (int i = 0; i < 4000 && board.open_messages() > 0; i++) @(posedge core_clk);
    core_cycles(100);
    check_context(40, 1, board.queues[40].tail, board.queues[40].head_line << 6);
    check_context(44, 0, 0, 0);
    interleaved_commands();
  endtask

  // Context commands, context reads and counter reads back to back, with the staged base written in between. A
  // command takes the staged base as it stands when the command is written, and later writes change only the
  // staged registers.
  task automatic interleaved_commands();
    int unsigned value;
    int queues [2] = '{56, 57};
    for (int i = 0; i < 8; i++) begin
      int q = queues[i % 2];
      int size = 2 + i;
      bit [33:0] base;
      epoch[q] = (epoch[q] + 1) & 12'hfff;
      base = queue_base(q);
      u_ring.select(q);
      u_ring.write_register(0, REG_BASE_LO, base[31:0]);
      u_ring.write_register(0, REG_BASE_HI, size << 8 | int'(base[33:32]));
      board.set_context(q, base, size, 0);
      u_ring.command(q, CMD_WRITE_CONTEXT | (i % 4 == 3 ? CMD_RESET_POINTERS : 0));
      u_ring.write_register(0, REG_BASE_LO, ~base[31:0]);
      u_ring.read_register(0, REG_COUNTERS + 4 * (i % 8), value);
      u_ring.write_register(0, REG_BASE_HI, (size + 1) << 8 | int'(~base[33:32]));
      u_ring.write_register(0, REG_CTX_READ, 1);
      u_ring.write_register(0, REG_BASE_LO, base[31:0] ^ 32'h5a5a_0000);
      u_ring.command(queues[1 - i % 2], 0);
      u_ring.staged_base_high = -1;
      check_context(q, 0, 0, 0);
      check_context(queues[1 - i % 2], 0, 0, 0, i > 0);
    end
  endtask

  task automatic run_rx_reset();
    int queues [$] = '{50, 51, 52, 53};
    for (int i = 0; i < 4; i++) setup_queue(queues[i], 5 + i % 2);
    core_cycles(100);
    junk_when_idle = 1;
    for (int p = 0; p < 4; p++) traffic(p, queues, 160, 400, 2);
    #800;
    for (int p = 0; p < 4; p++) begin
      longint credit_start;
      // reset in mid-message, then the port's link stays quiet so that its 64 credits can be counted
      while (u_link_next_flit(p) < 4) rx_edge(p);
      pause_link(p, 1);
      rx_reset(p, RX_RESET_CYCLES + $urandom_range(12));
      wait_port_ready(p);
      rx_cycles(p, 150);
      if (link_credits(p) != CREDITS) fail($sformatf("port %0d returned %0d credits after its reset, not %0d", p, link_credits(p), CREDITS));
      pause_link(p, 0);
      #(600 + $urandom_range(400));
    end
    if (board.aborts == 0) fail("no link reset cut a granted message");

    // A long reset of an idle port lets the buffer's handshake finish inside it, released at a known phase.
    for (int p = 0; p < 4; p++) begin
      phase = $sformatf("long link reset %0d", p);
      link_stop(p, 0);
      wait_stopped(p);
      for (int i = 0; i < 8000 && port_busy(p); i++) @(posedge core_clk);
      core_cycles(300);
      rx_rise_last[p] = -1;
      rx_reset(p, 64, 1);
      wait_port_ready(p);
      rx_cycles(p, 2);
      // The buffer's handshake makes a trip to the core side and back after the release, so the rise still
      // depends on where core_clk's edges fall (8 or 9 here); the interface fixes only the window.
      if (rx_rise_last[p] < RX_READY_RISE_MIN || rx_rise_last[p] > RX_READY_RISE_MAX)
        fail($sformatf("port %0d ready rose %0d rx cycles after a long link reset, outside %0d to %0d", p,
                       rx_rise_last[p], RX_READY_RISE_MIN, RX_READY_RISE_MAX));
      link_stop(p, -1);
      #(200 + $urandom_range(200));
    end
    junk_when_idle = 0;
  endtask

  task automatic run_core_reset();
    int queues [$] = '{60, 61, 62, 63};
    for (int i = 0; i < 4; i++) setup_queue(queues[i], 4 + i);
    core_cycles(100);
    junk_when_idle = 1;
    u_mesh.snoop_queues = queues;
    u_mesh.snoop_percent = 10;
    for (int p = 0; p < 4; p++) traffic(p, queues, 1, 300, 3);
    #1500;
    u_mesh.snoop_percent = 0;
    core_reset(CORE_RESET_CYCLES + $urandom_range(24));

    // requests offered from the first cycle after the reset, taken once ready rises
    u_mesh.offer_snoop(60, 0);
    u_mesh.offer_release(61, 0);
    wait_core_ready();
    for (int i = 0; i < 4; i++) check_context(queues[i], 0, 0, 0, 0);
    for (int i = 0; i < 4; i++) setup_queue(queues[i], 4 + i);
    u_mesh.snoop_percent = 10;
    #2000;
    junk_when_idle = 0;
  endtask

  task automatic run_ring_reset();
    int queues [$] = '{70, 71, 72, 73};
    int unsigned value;
    for (int i = 0; i < 4; i++) setup_queue(queues[i], 5);
    core_cycles(100);
    for (int p = 0; p < 4; p++) traffic(p, queues, 1, 500, 2);
    #800;

    // a packet in flight is lost and sent again
    begin
      bit [33:0] base;
      int size;
      bit enabled;
      int unsigned tail;
      int unsigned head;
      u_ring.read_context(70, base, size, enabled, tail, head);
    end
    fork
      u_ring.read_register(3, REG_ID, value);
      begin
        ring_cycles(2);
        ring_reset(RING_RESET_CYCLES + $urandom_range(6));
      end
    join
    if (value != 32'h5242_5031) fail($sformatf("port 2 ID read across a ring reset gave %h", value));
    if (u_ring.timeouts == 0) fail("the ring reset lost no packet in flight");

    // the ring-side registers are cleared, the counters kept
    for (int address = REG_QSEL; address <= REG_RD_HEAD; address += 4) begin
      if (address == REG_CMD || address == REG_CTX_READ) continue;
      u_ring.read_register(0, address, value);
      if (value != 0) fail($sformatf("ring-side register %h reads %h after a ring reset", address, value));
    end

    // a packet reaching a node in the two ring cycles after the release is lost, a later one is answered
    for (int k = 1; k <= RING_LOST_EDGES + 1; k++) begin
      bit returned;
      int status;
      #($urandom_range(300));
      ring_reset(RING_RESET_CYCLES + $urandom_range(6));
      u_ring.probe(k, returned, status, value);
      if (k <= RING_LOST_EDGES && returned)
        fail($sformatf("a ring packet reaching node 0 at edge %0d after the release returned with status %0d", k, status));
      if (k > RING_LOST_EDGES && (!returned || status != 1 || value != 32'h5242_5030))
        fail($sformatf("a ring packet reaching node 0 at edge %0d after the release: returned %b status %0d data %h", k, returned, status, value));
      ring_cycles(10);
    end
    u_ring.lost_allowed = 0;
    #500;

    // a command already in the core completes across a ring reset
    setup_queue(74, 4, 0);
    u_ring.select(74);
    u_ring.command(74, CMD_SET_ENABLE);
    ring_reset(RING_RESET_CYCLES);
    board.queues[74].enabled = 1;
    check_context(74, 1, 0, 0);
    u_ring.lost_allowed = 0;
    core_cycles(300);
    for (int p = 0; p < 4; p++) board.traffic[p].queues.push_back(74);
    #1500;
  endtask

  task automatic run_reset_min();
    int queues [$] = '{80, 81, 82, 83};
    for (int i = 0; i < 4; i++) setup_queue(queues[i], 5);
    setup_queue(84, 4, 0);
    core_cycles(100);
    junk_when_idle = 1;
    u_mesh.snoop_queues = queues;
    u_mesh.snoop_percent = 5;
    for (int p = 0; p < 4; p++) traffic(p, queues, 1, 300, 2);
    #600;

    // link resets, stepped over the cycles that carry a flit into the core clock
    for (int k = 0; k < 16; k++) begin
      int p = k % 4;
      phase = $sformatf("link reset %0d", k);
      #($urandom_range(300));
      wait_accept(p);
      rx_cycles(p, k / 4);
      rx_reset(p, RX_RESET_CYCLES);
      wait_port_ready(p);
    end
    #500;

    // core resets, stepped the same way
    for (int k = 0; k < 6; k++) begin
      phase = $sformatf("core reset %0d", k);
      #($urandom_range(300));
      wait_accept(k % 4);
      core_cycles(k);
      core_reset(CORE_RESET_CYCLES);
      wait_core_ready();
      for (int i = 0; i < 4; i++) setup_queue(queues[i], 5);
      setup_queue(84, 4, 0);
      #300;
    end

    // ring resets, stepped over the crossing of a context command
    for (int k = 0; k < 4; k++) begin
      phase = $sformatf("ring reset %0d", k);
      u_ring.command(84, k % 2 ? CMD_CLEAR_ENABLE : CMD_SET_ENABLE);
      ring_cycles(k);
      ring_reset(RING_RESET_CYCLES);
      board.queues[84].enabled = !(k % 2);
      check_context(84, !(k % 2), 0, 0);
      u_ring.lost_allowed = 0;
    end

    // every reset at once
    phase = "every reset";
    #($urandom_range(500));
    fork
      rx_reset(0, RX_RESET_CYCLES);
      rx_reset(1, RX_RESET_CYCLES);
      rx_reset(2, RX_RESET_CYCLES);
      rx_reset(3, RX_RESET_CYCLES);
      core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
    join
    wait_core_ready();
    u_ring.lost_allowed = 0;
    for (int i = 0; i < 4; i++) setup_queue(queues[i], 5);
    #1000;
    junk_when_idle = 0;
  endtask

  // order of one queue's messages across ports

  task automatic link_stop(int p, int flit);
    case (p)
      0: u_link0.stop_at_flit = flit;
      1: u_link1.stop_at_flit = flit;
      2: u_link2.stop_at_flit = flit;
      default: u_link3.stop_at_flit = flit;
    endcase
  endtask

  function automatic bit link_stopped(int p);
    case (p)
      0: return u_link0.stopped;
      1: return u_link1.stopped;
      2: return u_link2.stopped;
      default: return u_link3.stopped;
    endcase
  endfunction

  task automatic wait_stopped(int p);
    for (int i = 0; i < 20000 && !link_stopped(p); i++) @(posedge core_clk);
    if (!link_stopped(p)) fail($sformatf("bench: port %0d never reached the flit it was to stop at", p));
  endtask

  // Sends one message and waits until the port has taken its header.
  task automatic send_taken(int p, int q, int length, output Message m);
    int count = board.by_port[p].size();
    send(p, q, length);
    for (int i = 0; i < 20000 && board.by_port[p].size() <= count; i++) @(posedge core_clk);
    if (board.by_port[p].size() <= count) begin
      fail($sformatf("bench: port %0d never sent its header for queue %0d", p, q));
      m = null;
    end else begin
      m = board.by_port[p][count];
    end
  endtask

  // The allocator answers within a few cycles of the header, so this leaves the first message granted first.
  localparam int GRANT_CYCLES = 40;

  task automatic send_after(int p, int q, int length, output Message m);
    core_cycles(GRANT_CYCLES);
    send_taken(p, q, length, m);
  endtask

  // until the port has sent everything listed, or has stopped for credits behind a held message
  task automatic wait_sent_or_full(int p);
    int starved = 0;
    for (int i = 0; i < 20000 && starved < 100; i++) begin
      if (board.traffic[p].directed_queue.size() == 0 && link_idle(p)) return;
      starved = link_credits(p) == 0 ? starved + 1 : 0;
      @(posedge core_clk);
    end
    if (starved < 100) fail($sformatf("bench: port %0d neither finished nor ran out of credits", p));
  endtask

  function automatic bit port_busy(int p);
    for (int i = board.first_open[p]; i < board.by_port[p].size(); i++)
      if (board.by_port[p][i].fate == PENDING && board.by_port[p][i].can_grant && !board.by_port[p][i].can_drop && !board.by_port[p][i].can_lose) return 1;
    return 0;
  endfunction

  task automatic wait_settled(Message messages[$]);
    for (int i = 0; i < 20000; i++) begin
      bit open = 0;
      foreach (messages[k]) if (messages[k].fate == PENDING) open = 1;
      if (!open) break;
      @(posedge core_clk);
    end
    core_cycles(40);
  endtask

  // Both granted, the later one placed right behind the earlier one and posted after it.
  task automatic expect_behind(Message earlier, Message later);
    if (earlier == null || later == null) return;
    if (earlier.fate != GRANTED || later.fate != GRANTED) begin
      fail($sformatf("%s or %s did not reach its queue", earlier.name(), later.name()));
      return;
    end
    if (later.start != ((earlier.start + earlier.length) & POINTER_MASK))
      fail($sformatf("bench: %s starts at %h, not right behind %s at %h, so the case did not set up the order it meant",
                     later.name(), later.start, earlier.name(), earlier.start));
    if (later.tail_cycle <= earlier.tail_cycle)
      fail($sformatf("%s posted its tail update in cycle %0d, not after %s in cycle %0d", later.name(), later.tail_cycle,
                     earlier.name(), earlier.tail_cycle));
  endtask

  // a length from a range that leaves the queue's tail at the given offset in its line
  function automatic int length_to(int q, int low, int offset);
    int unsigned start = board.queues[q].tail;
    return low + ((offset - int'((start + low) & 63)) & 63);
  endfunction

  // Offered on the falling edge, so that the mesh model and the design see it at the same rising edge.
  task automatic snoop_line(int q, int unsigned line);
    @(negedge core_clk);
    u_mesh.offer_snoop(q, line);
    for (int i = 0; i < 200 && u_mesh.snoop_hold; i++) @(posedge core_clk);
  endtask

  task automatic run_order();
    int ports [$];
    Message first;
    Message second;
    Message third;
    int hits;
    for (int q = 90; q < 97; q++) setup_queue(q, 6);
    setup_queue(97, 3);
    core_cycles(100);
    u_mesh.snoop_queues = '{90, 91, 92, 93, 94, 95};
    u_mesh.snoop_percent = 5;

    // two ports, the later message shorter or longer, half of the time behind a held last flit
    phase = "two ports";
    for (int i = 0; i < 12; i++) begin
      int a = i % 4;
      int b = (i + 1 + i / 4) % 4;
      int length = $urandom_range(700, 90);
      bit hold = i % 2;
      if (a == b) b = (b + 1) % 4;
      if (hold) link_stop(a, (length + 15) / 16);
      send_taken(a, 90, length, first);
      send_after(b, 90, i % 4 < 2 ? $urandom_range(length - 1, 1) : $urandom_range(1500, length + 1), second);
      if (hold) begin
        wait_sent_or_full(b);
        core_cycles(150);
        link_stop(a, -1);
      end
      wait_settled('{first, second});
      expect_behind(first, second);
    end

    // three and then four ports at once, two messages each
    phase = "all ports";
    for (int round = 0; round < 8; round++) begin
      int lengths [$];
      int count = round % 2 ? 4 : 3;
      while (lengths.size() < 2 * count) begin
        int length = $urandom_range(3) == 0 ? $urandom_range(40, 1) : $urandom_range(900, 41);
        bit taken = 0;
        foreach (lengths[k]) if (lengths[k] == length) taken = 1;
        if (!taken) lengths.push_back(length);
      end
      for (int k = 0; k < count; k++) begin
        int p = (round + k) % 4;
        send(p, 91, lengths[2 * k]);
        send(p, 91, lengths[2 * k + 1]);
      end
      for (int k = 0; k < count; k++) wait_listed((round + k) % 4, 20000);
      for (int i = 0; i < 20000 && board.open_messages() > 0; i++) @(posedge core_clk);
      core_cycles(40);
    end

    // The later message's first line completes before the earlier message's last flit has arrived.
    phase = "later bytes first";
    for (int i = 0; i < 8; i++) begin
      int a = i % 4;
      int b = (a + 1 + i / 4) % 4;
      int end_offset = 1 + $urandom_range(62);
      int length = length_to(92, 100 + 80 * i, end_offset);
      link_stop(a, (length + 15) / 16);
      send_taken(a, 92, length, first);
      send_after(b, 92, 64 - end_offset + $urandom_range(i % 2 ? 200 : 15), second);
      wait_listed(b, 20000);
      core_cycles(200);
      link_stop(a, -1);
      wait_settled('{first, second});
      expect_behind(first, second);
    end

    // zero-length messages behind a long one
    phase = "zero length";
    for (int i = 0; i < 4; i++) begin
      int a = i;
      int b = (i + 1) % 4;
      int c = (i + 2) % 4;
      int length = $urandom_range(2000, 700);
      link_stop(a, (length + 15) / 16);
      send_taken(a, 93, length, first);
      send_after(b, 93, 0, second);
      send_after(c, 93, $urandom_range(40, 1), third);
      wait_listed(c, 20000);
      core_cycles(100);
      link_stop(a, -1);
      wait_settled('{first, second, third});
      expect_behind(first, second);
      expect_behind(second, third);
    end

    // a link reset aborts the earlier message while the later one, all arrived, waits behind it
    phase = "abort ahead";
    for (int i = 0; i < 4; i++) begin
      int a = i;
      int b = (i + 2) % 4;
      int length = $urandom_range(1200, 500);
      link_stop(a, 1 + $urandom_range(length / 16 - 2, 4));
      send_taken(a, 94, length, first);
      send_after(b, 94, $urandom_range(400, 1), second);
      wait_listed(b, 20000);
      wait_stopped(a);
      core_cycles(100);
      rx_reset(a, RX_RESET_CYCLES + $urandom_range(8));
      link_stop(a, -1);
      wait_port_ready(a);
      wait_settled('{first, second});
      expect_behind(first, second);
      if (first.fate == GRANTED && !first.aborted) fail($sformatf("%s was cut by its link reset but posted no abort", first.name()));
      if (second.fate == GRANTED && second.aborted) fail($sformatf("%s posted an abort, but only its predecessor's link was reset", second.name()));
    end

    // snoops of a line that holds bytes of both messages, before, during and after the held last flit
    phase = "shared line snoops";
    u_mesh.snoop_percent = 0;
    core_cycles(40);
    hits = board.snoop_hits;
    for (int i = 0; i < 6; i++) begin
      int a = (i + 3) % 4;
      int b = i % 4;
      int unsigned line;
      int length;
      int later_length;
      if (a == b) b = (b + 1) % 4;
      length = length_to(97, 20 + 16 * (i % 3), $urandom_range(40, 17));
      later_length = $urandom_range(60 - int'((board.queues[97].tail + length) & 63), 1);
      line = ((board.queues[97].tail + length) >> 6) & LINE_MASK;
      link_stop(a, (length + 15) / 16);
      send_taken(a, 97, length, first);
      send_after(b, 97, later_length, second);
      wait_listed(b, 20000);
      for (int k = 0; k < 6; k++) begin
        snoop_line(97, line);
        core_cycles($urandom_range(30, 3));
      end
      link_stop(a, -1);
      for (int k = 0; k < 8; k++) begin
        snoop_line(97, line);
        core_cycles($urandom_range(6));
      end
      wait_settled('{first, second});
      expect_behind(first, second);

      // After both tail updates the snoop must hit with the bytes of both.
      snoop_line(97, line);
      core_cycles(60);
    end
    if (board.snoop_hits - hits < 6) fail($sformatf("only %0d snoops of shared lines hit", board.snoop_hits - hits));
    u_mesh.snoop_percent = 5;

    // the queue disabled between two messages, and enabled again
    phase = "disabled between";
    for (int i = 0; i < 4; i++) begin
      int a = i;
      int b = (i + 1) % 4;
      int c = (i + 3) % 4;
      int length = $urandom_range(900, 300);
      Message dropped;
      Message last;
      link_stop(a, (length + 15) / 16);
      send_taken(a, 95, length, first);
      last = first;
      if (i % 2) begin
        send_after(c, 95, $urandom_range(250, 1), third);
        last = third;
      end
      core_cycles(GRANT_CYCLES);
      u_ring.command(95, CMD_CLEAR_ENABLE);
      board.queues[95].enabled = 0;
      core_cycles(300);
      send_taken(b, 95, $urandom_range(600, 1) + 1000, dropped);
      wait_listed(b, 20000);
      core_cycles(100);
      link_stop(a, -1);
      wait_settled('{first, last, dropped});
      if (last != first) expect_behind(first, last);
      if (dropped.fate != DROPPED) fail($sformatf("%s reached its queue, which was disabled", dropped.name()));
      u_ring.command(95, CMD_SET_ENABLE);
      board.queues[95].enabled = 1;
      core_cycles(300);
      send_taken(b, 95, $urandom_range(300, 1), second);
      wait_settled('{second});
      expect_behind(last, second);
    end
    u_mesh.snoop_percent = 0;
  endtask

  // snoop flood on one bank

  localparam int FLOOD_QUEUES = 4;
  localparam int FLOOD_SETTLE = 200;
  localparam int FLOOD_CYCLES = 2000;

  int flood_ports = 0;
  bit flood_measuring = 0;
  longint flood_last_tail [4];
  int flood_tails [4];
  int flood_longest_gap [4];

  // Queues of bank 0, FLOOD_QUEUES for each port, taken in turn so that no message waits on the one before it
  function automatic int flood_queue(int p, int k);
    return 64 + 8 * (k % FLOOD_QUEUES) + 2 * p;
  endfunction

  function automatic int flood_port(int q);
    return (q >= 64 && q < 64 + 8 * FLOOD_QUEUES && q % 2 == 0) ? (q % 8) / 2 : -1;
  endfunction

  // Every flood message is a single pop, its last, and its tail update leaves the east edge exactly 16 cycles
  // after that pop is decided, so a port's tail updates are spaced as its pop decisions are. The unit test's
  // port offers its next pop two cycles after a decision, and a gap of g cycles here holds a read-edge wait of
  // at most g - 2 cycles as that test counts it. It is exactly g - 2 when the port has its next pop in hand by
  // then. With three or four ports on the bank this holds for every port that the priority serves fairly,
  // because the allocation round trip that paces a port (one message in about ten cycles here) is shorter
  // than its share of the free read edges (12 and 16 cycles). With two ports the round trip is the longer, so
  // the gap is no measure of the wait, and only the count at the partitions' pins in make's runs judges them.
  always @(negedge core_clk) begin
    if (flood_ports > 0 && mesh_tail_valid) begin
      int p;
      p = flood_port(int'(mesh_tail_queue));
      if (p >= 0) begin
        if (flood_measuring && core_cycle - flood_last_tail[p] > flood_longest_gap[p])
          flood_longest_gap[p] = core_cycle - flood_last_tail[p];
        if (flood_measuring) flood_tails[p]++;
        flood_last_tail[p] = core_cycle;
      end
    end
  end

  // Flood starts. Four ports join a flood one after the other, two cycles apart, and each port's tail updates
  // are spaced from its first on. Which port waits longest, and so leads, then depends on the order in which
  // they started, and the 24 orders give every pair of ports both ways round. A gap holds the port's wait and
  // the time it had no pop in hand, and that time is shorter than its share of the free read edges (16 cycles),
  // as above, so no gap may be longer than 16 + 14 + 2 = 32 cycles. Each start lasts FLOOD_START_CYCLES.
  localparam int FLOOD_START_CYCLES = 1000;
  localparam int FLOOD_START_LIMIT = 4 * 4 + (4 * (4 - 1) + 2) + 2;

  bit flood_starting = 0;
  longint flood_start_last [4];
  int flood_start_gap [4];

  always @(negedge core_clk) begin
    if (flood_starting && mesh_tail_valid) begin
      int p;
      p = flood_port(int'(mesh_tail_queue));
      if (p >= 0) begin
        if (flood_start_last[p] >= 0 && core_cycle - flood_start_last[p] > flood_start_gap[p])
          flood_start_gap[p] = core_cycle - flood_start_last[p];
        flood_start_last[p] = core_cycle;
      end
    end
  end

  task automatic flood_start(int order [4], output int longest);
    int turn [4] = '{default: 0};
    int queues [$];
    int p;
    phase = $sformatf("flood start in the order %0d %0d %0d %0d", order[0], order[1], order[2], order[3]);
    for (int i = 0; i < 4; i++) for (int k = 0; k < FLOOD_QUEUES; k++) queues.push_back(flood_queue(order[i], k));
    flood_start_gap = '{default: 0};
    flood_start_last = '{default: -1};
    flood_starting = 1;
    u_mesh.snoop_queues = queues;
    u_mesh.snoop_percent = 100;
    for (int cycle = 0; cycle < FLOOD_START_CYCLES; cycle++) begin
      for (int i = 0; i < 4; i++) begin
        p = order[i];
        if (cycle >= 2 * i) begin
          while (board.traffic[p].directed_queue.size() < 4) begin
            send(p, flood_queue(p, turn[p]), $urandom_range(16, 1));
            turn[p]++;
          end
        end
      end
      @(posedge core_clk);
    end
    flood_starting = 0;
    u_mesh.snoop_percent = 0;
    longest = 0;
    for (int i = 0; i < 4; i++) begin
      p = order[i];
      if (flood_start_last[p] < 0)
        fail($sformatf("port %0d posted no tail update in the flood start in the order %0d %0d %0d %0d", p,
                       order[0], order[1], order[2], order[3]));
      if (flood_start_gap[p] > FLOOD_START_LIMIT)
        fail($sformatf("port %0d posted tail updates %0d cycles apart in the flood start in the order %0d %0d %0d %0d, more than %0d",
                       p, flood_start_gap[p], order[0], order[1], order[2], order[3], FLOOD_START_LIMIT));
      if (flood_start_gap[p] > longest) longest = flood_start_gap[p];
    end
    wait_sent(20000);
    for (int i = 0; i < 20000 && board.open_messages() > 0; i++) @(posedge core_clk);
  endtask

  // Two, three and then four ports send one-flit messages to bank 0 while the mesh snoops the bank at every
  // chance. A message that short is one pop, a merge or a new tail, so every pop needs a frame. The flood
  // starts in every order of the four ports follow.
  task automatic run_snoop_flood();
    int worst = 0;
    int turn [4] = '{default: 0};
    for (int p = 0; p < 4; p++) for (int k = 0; k < FLOOD_QUEUES; k++) setup_queue(flood_queue(p, k), 6);
    core_cycles(100);
    for (int ports = 2; ports <= 4; ports++) begin
      int limit = 4 * (ports - 1) + 2;
      int queues [$];
      phase = $sformatf("snoop flood of %0d ports", ports);
      for (int p = 0; p < ports; p++) for (int k = 0; k < FLOOD_QUEUES; k++) queues.push_back(flood_queue(p, k));
      flood_last_tail = '{default: core_cycle};
      flood_tails = '{default: 0};
      flood_longest_gap = '{default: 0};
      flood_ports = ports;
      u_mesh.snoop_queues = queues;
      u_mesh.snoop_percent = 100;
      for (int cycle = 0; cycle < FLOOD_SETTLE + FLOOD_CYCLES; cycle++) begin
        for (int p = 0; p < ports; p++) begin
          while (board.traffic[p].directed_queue.size() < 4) begin
            send(p, flood_queue(p, turn[p]), $urandom_range(16, 1));
            turn[p]++;
          end
        end
        flood_measuring = cycle >= FLOOD_SETTLE;
        @(posedge core_clk);
      end
      flood_measuring = 0;
      u_mesh.snoop_percent = 0;
      for (int p = 0; p < ports; p++) begin
        int wait_bound;
        if (core_cycle - flood_last_tail[p] > flood_longest_gap[p]) flood_longest_gap[p] = core_cycle - flood_last_tail[p];
        wait_bound = flood_longest_gap[p] - 2;
        $display("- %0d ports: port %0d posted %0d tail updates in %0d cycles, at most %0d cycles apart", ports, p,
                 flood_tails[p], FLOOD_CYCLES, flood_longest_gap[p]);
        if (ports > 2 && wait_bound > limit)
          fail($sformatf("port %0d waited up to %0d cycles for a read edge in the flood of %0d ports, more than %0d", p,
                         wait_bound, ports, limit));
        if (ports > 2 && wait_bound > worst) worst = wait_bound;
      end
      wait_sent(20000);
      for (int i = 0; i < 20000 && board.open_messages() > 0; i++) @(posedge core_clk);
    end
    flood_ports = 0;
    $display("FIGURE pop_wait %0d", worst);
    begin
      int starts = 0;
      int start_worst = 0;
      int longest;
      for (int a = 0; a < 4; a++) for (int b = 0; b < 4; b++) for (int c = 0; c < 4; c++) begin
        int order [4];
        if (a == b || a == c || b == c) continue;
        order = '{a, b, c, 6 - a - b - c};
        flood_start(order, longest);
        if (longest > start_worst) start_worst = longest;
        starts++;
      end
      $display("- flood starts in %0d orders: tail updates at most %0d cycles apart, limit %0d", starts, start_worst,
               FLOOD_START_LIMIT);
    end
  endtask

  // drop counters past their lower half

  localparam int DROP_RUN = 65535;

  task automatic check_drop_counters(int expected);
    int unsigned value;
    for (int p = 0; p < 4; p++) begin
      u_ring.read_register(p + 1, REG_PORT_COUNTERS + 8, value);
      if (value != expected) fail($sformatf("port %0d counter of messages dropped reads %0d after %0d drops", p, value, expected));
    end
    u_ring.read_register(0, REG_COUNTERS + 8, value);
    if (value != 4 * expected) fail($sformatf("counter of drops for length reads %0d after %0d drops", value, 4 * expected));
  endtask

  // A queue of size 0 takes only zero-length messages, so every message here is a length drop. The counters are
  // read at 65,535 drops a port, where the lower half is full, and again after the carry.
  task automatic run_drop_counts();
    // Messages near a context command are held open by the scoreboard, so traffic starts once that has passed.
    drop_age = 200;
    setup_queue(100, 0);
    core_cycles(400);
    phase = "drops";
    for (int p = 0; p < 4; p++) for (int i = 0; i < DROP_RUN; i++) send(p, 100, p + 1);
    for (int p = 0; p < 4; p++) wait_listed(p, 900000);
    core_cycles(drop_age + 600);
    check_drop_counters(DROP_RUN);
    phase = "carry";
    for (int p = 0; p < 4; p++) send(p, 100, p + 1);
    for (int p = 0; p < 4; p++) wait_listed(p, 2000);
    core_cycles(drop_age + 600);
    check_drop_counters(DROP_RUN + 1);

    // the one length the queue takes
    send(0, 100, 0);
  endtask

  // reach into the bench's own link models

  function automatic int u_link_next_flit(int p);
    case (p)
      0: return u_link0.current == null ? 0 : u_link0.next_flit;
      1: return u_link1.current == null ? 0 : u_link1.next_flit;
      2: return u_link2.current == null ? 0 : u_link2.next_flit;
      default: return u_link3.current == null ? 0 : u_link3.next_flit;
    endcase
  endfunction

  function automatic int link_credits(int p);
    case (p)
      0: return u_link0.credits;
      1: return u_link1.credits;
      2: return u_link2.credits;
      default: return u_link3.credits;
    endcase
  endfunction

  function automatic void pause_link(int p, bit paused);
    case (p)
      0: u_link0.paused = paused;
      1: u_link1.paused = paused;
      2: u_link2.paused = paused;
      default: u_link3.paused = paused;
    endcase
  endfunction

  task automatic wait_accept(int p);
    longint count_before;
    case (p)
      0: count_before = u_link0.accepted;
      1: count_before = u_link1.accepted;
      2: count_before = u_link2.accepted;
      default: count_before = u_link3.accepted;
    endcase
    for (int i = 0; i < 2000; i++) begin
      rx_edge(p);
      case (p)
        0: if (u_link0.accepted != count_before) return;
        1: if (u_link1.accepted != count_before) return;
        2: if (u_link2.accepted != count_before) return;
        default: if (u_link3.accepted != count_before) return;
      endcase
    end
  endtask

  // progress lines for bring-up, with +progress
  initial begin
    if ($test$plusargs("progress")) begin
      forever begin
        #1000;
        $display("%0t %s ready %b credits %0d %0d %0d %0d accepted %0d %0d %0d %0d headers %0d grants %0d tails %0d open %0d",
                 $time, phase, rx_ready, u_link0.credits, u_link1.credits, u_link2.credits, u_link3.credits,
                 u_link0.accepted, u_link1.accepted, u_link2.accepted, u_link3.accepted,
                 board.messages.size(), board.grants, board.tail_updates, board.open_messages());
      end
    end
  end

  // watchdog

  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "drop_counts") #1000000;
    else #200000;
    $display("BENCH FAIL: watchdog, test %s still running at %0t", name, $time);
    $finish;
  end

  initial begin
    // Resets fall just after time zero, so that asynchronous resets act on a random start state before any clock edge.
    #0.05;
    core_rst_n = 0;
    ring_rst_n = 0;
    rx_rst_n = '0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_errors=%d", max_errors));
    board = new;
    base_top = 2'($urandom);
    foreach (epoch[q]) epoch[q] = $urandom_range(4095);
    start_clocks();

    // links count credits from the start, since the first 64 come as soon as ready rises
    u_link0.active = 1;
    u_link1.active = 1;
    u_link2.active = 1;
    u_link3.active = 1;

    // every reset at once, then released apart
    #30;
    ring_rst_n = 1;
    #($urandom_range(7));
    for (int p = 0; p < 4; p++) rx_rst_n[p] = 1;
    #($urandom_range(7));
    core_rst_n = 1;
    ring_cycles(10);
    u_ring.active = 1;
    wait_core_ready();
    u_mesh.active = 1;
    checking = 1;

    case (test)
      "workload": run_workload();
      "lengths": run_lengths();
      "shared_queue": run_shared_queue();
      "snoops": run_snoops();
      "releases": run_releases();
      "ring": run_ring();
      "rx_reset": run_rx_reset();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "order": run_order();
      "snoop_flood": run_snoop_flood();
      "drop_counts": run_drop_counts();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
