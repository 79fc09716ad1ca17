// Unit testbench of the pop scheduler's read-edge priority under a snoop flood

`timescale 1ps / 1ps

module pop_flood_tb;
  import rbp_pkg::*;

  localparam int CORE_HALF_PERIOD = 444;
  localparam int PORTS = 4;
  localparam int FLOOD_CYCLES = 2000;
  localparam int AVAILABLE_WIDTH = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF_PERIOD) clk = !clk;

  logic                         grant_valid = 1'b0;
  logic [1:0]                   grant_port = '0;
  logic [QUEUE_BITS-1:0]        grant_queue = '0;
  logic [POINTER_BITS-1:0]      grant_tail = '0;
  logic [3:0]                   sched_avail = '0;
  logic [3:0]                   line_valid;
  logic                         snoop_request_valid;
  logic [QUEUE_BITS-1:0]        snoop_request_queue;
  logic [LINE_POINTER_BITS-1:0] snoop_request_line;
  logic                         frame_phase;
  logic                         snoop_flood = 1'b0;

  pop_scheduler u_scheduler (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .grant_valid             (grant_valid),
    .grant_port              (grant_port),
    .grant_queue             (grant_queue),
    .grant_tail              (grant_tail),
    .grant_length            (LENGTH_BITS'(FLIT_BYTES)),
    .grant_size              (SIZE_BITS'(4)),
    .grant_base              ('0),
    .clear_valid             (1'b0),
    .clear_queue             ('0),
    .clear_ready             (),
    .sched_avail             (sched_avail),
    .sched_header            (4'b0000),
    .line_valid              (line_valid),
    .sched_pop               (),
    .snoop_request_valid     (snoop_request_valid),
    .snoop_request_queue     (snoop_request_queue),
    .snoop_request_line      (snoop_request_line),
    .frame_phase             (frame_phase),
    .frame_reserve_valid     (),
    .frame_reserve_clear     (),
    .frame_reserve_port      (),
    .frame_reserve_queue     (),
    .frame_reserve_read      (),
    .frame_reserve_write     (),
    .frame_reserve_spill     (),
    .frame_reserve_index     (),
    .frame_reserve_join      (),
    .frame_reserve_join_port (),
    .snoop_reserve_valid     (),
    .snoop_reserve_queue     (),
    .snoop_reserve_line      (),
    .line_reserve_valid      (),
    .line_reserve_source     (),
    .line_reserve_address    (),
    .line_reserve_queue      (),
    .line_reserve_line       (),
    .tail_reserve_valid      (),
    .tail_reserve_port       (),
    .tail_reserve_queue      (),
    .tail_reserve_pointer    (),
    .holder_load             (),
    .held_load               (),
    .line_reserve_serial     (),
    .tail_reserve_serial     ()
  );

  // The mesh offers a snoop of a bank-0 queue in every cycle.
  snoop_unit u_snoop (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .context_ready            (1'b1),
    .staging_ready            (1'b1),
    .frame_phase              (frame_phase),
    .mesh_snp_valid           (snoop_flood),
    .mesh_snp_queue           (QUEUE_BITS'(200)),
    .mesh_snp_line            ('0),
    .mesh_snp_ready           (),
    .snoop_request_valid      (snoop_request_valid),
    .snoop_request_queue      (snoop_request_queue),
    .snoop_request_line       (snoop_request_line),
    .snoop_result_valid       (1'b0),
    .snoop_result_queue       ('0),
    .snoop_result_line        ('0),
    .snoop_result_staged_line ('0),
    .snoop_result_staged_fill ('0),
    .snoop_result_data        ('0),
    .snoop_response_valid     (),
    .snoop_response_hit       (),
    .snoop_response_queue     (),
    .snoop_response_fill      (),
    .snoop_response_data      (),
    .event_snoop              (),
    .event_snoop_hit          ()
  );

  // Every pop's line record comes back at pop cycle 7, as the scheduler
  // expects of the partitions.
  for (genvar p = 0; p < PORTS; p++) begin : g_records
    assign line_valid[p] = u_scheduler.pop_pipe[p][8];
  end

  int ports;
  bit quiet;
  int members[$];
  int next_message[PORTS];
  int turn;
  int pops[PORTS];
  int waited[PORTS];
  int longest[PORTS];
  int passed;
  int failed;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // Every message is one flit at the start of a line of its own queue in
  // bank 0, so every pop is a new tail that needs a frame. A port announces
  // its next pop as soon as it has none left, so that pop can be decided in
  // the second cycle after the one before, as with one-flit messages and
  // their headers. It gets a new message whenever it has a free slot.
  always @(posedge clk) begin
    if (rst_n) begin
      int p;

      grant_valid <= 1'b0;
      for (int i = 0; i < ports; i++) begin
        p = members[(turn + i) % ports];
        if ((!u_scheduler.slot_valid[2 * p] || !u_scheduler.slot_valid[2 * p + 1])
            && !(grant_valid && (grant_port == 2'(p)))) begin
          grant_valid     <= 1'b1;
          grant_port      <= 2'(p);
          grant_queue     <= QUEUE_BITS'(2 * (PORTS * next_message[p] + p));
          grant_tail      <= POINTER_BITS'(LINE_BYTES * next_message[p]);
          next_message[p] <= (next_message[p] + 1) % 25;
          turn            <= (((turn + i) % ports) + 1) % ports;
          break;
        end
      end

      for (int q = 0; q < PORTS; q++) begin
        sched_avail[q] <= (q inside {members})
                       && (u_scheduler.available[q] + sched_avail[q] == AVAILABLE_WIDTH'(u_scheduler.grant[q]));
        if (u_scheduler.grant[q]) begin
          pops[q]++;
          waited[q] = 0;
        end else if (u_scheduler.want[q]) begin
          waited[q]++;
          longest[q] = (waited[q] > longest[q]) ? waited[q] : longest[q];
        end
      end
    end
  end

  initial begin
    int limit;
    int mask;

    // +ports=n takes ports 0 to n - 1; +members=m takes the ports whose bits
    // are set in m, such as 9 for ports 0 and 3, the two furthest apart in
    // the turning order.
    if ($value$plusargs("members=%d", mask)) begin
      for (int q = 0; q < PORTS; q++) if (mask[q]) members.push_back(q);
    end else if ($value$plusargs("ports=%d", ports)) begin
      for (int q = 0; q < ports && q < PORTS; q++) members.push_back(q);
    end
    ports = members.size();
    if (ports < 2 || ports > PORTS) begin
      $display("FAIL: +ports must be 2, 3 or 4, or +members must name two to four ports");
      $error("no port count");
      $finish;
    end
    // Without snoops a bank's read edges come every second cycle. A port
    // that lost one is urgent 16 cycles later and leads at the next edge.
    quiet = $test$plusargs("quiet");
    limit = quiet ? 18 : 4 * (ports - 1) + 2;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    snoop_flood = !quiet;
    for (int q = 0; q < PORTS; q++) begin
      pops[q]    = 0;
      waited[q]  = 0;
      longest[q] = 0;
    end
    repeat (FLOOD_CYCLES) @(posedge clk);

    foreach (members[i]) begin
      int q;
      q = members[i];
      $display("port %0d: %0d pops in %0d cycles, longest wait %0d cycles", q, pops[q], FLOOD_CYCLES, longest[q]);
      check(longest[q] <= limit,
            $sformatf("port %0d waited %0d cycles for a read edge, more than %0d", q, longest[q], limit));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("pop flood testbench failed");
    end
    $finish;
  end

endmodule
