// Unit testbench of the free-space tracker

`timescale 1ps / 1ps

module free_space_tb;
  import rbp_pkg::*;

  localparam int CORE_HALF_PERIOD = 444;
  localparam logic [QUEUE_BITS-1:0] QUEUE_A = 8'd10;
  localparam logic [QUEUE_BITS-1:0] QUEUE_B = 8'd11;
  localparam logic [QUEUE_BITS-1:0] QUEUE_IDLE = 8'd12;
  localparam int SPREAD_FIRST = 20;
  localparam int SPREAD_QUEUES = 8;
  localparam string PATTERNS [5] = '{"AB", "AABB", "AAB", "ABBB", ""};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF_PERIOD) clk = !clk;

  logic                         head_ready;
  logic                         queue_ready = 1'b0;
  logic                         mesh_rel_valid = 1'b0;
  logic [QUEUE_BITS-1:0]        mesh_rel_queue = '0;
  logic [LINE_POINTER_BITS-1:0] mesh_rel_head = '0;
  logic                         mesh_rel_ready;
  logic                         event_release;
  logic                         head_read = 1'b0;
  logic                         head_clear = 1'b0;
  logic [QUEUE_BITS-1:0]        head_queue = '0;
  logic [POINTER_BITS-1:0]      head_value;

  free_space u_free_space (
    .clk            (clk),
    .rst_n          (rst_n),
    .queue_ready    (queue_ready),
    .head_ready     (head_ready),
    .mesh_rel_valid (mesh_rel_valid),
    .mesh_rel_queue (mesh_rel_queue),
    .mesh_rel_head  (mesh_rel_head),
    .mesh_rel_ready (mesh_rel_ready),
    .event_release  (event_release),
    .head_read      (head_read),
    .head_clear     (head_clear),
    .head_queue     (head_queue),
    .head_value     (head_value)
  );

  // The queue context turns ready one edge after the head macro is cleared.
  always @(posedge clk) begin
    queue_ready <= rst_n && head_ready;
  end

  // Checks
  int passed_count = 0;
  int failed_count = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed_count++;
    end else begin
      failed_count++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // Mesh model. A release is offered from the edge after the previous one was
  // taken, and held until it is taken.
  typedef struct packed {
    logic [QUEUE_BITS-1:0]        queue;
    logic [LINE_POINTER_BITS-1:0] head;
  } release_t;

  release_t offers[$];
  int taken = 0;
  int held_off = 0;
  int events = 0;

  always @(posedge clk) begin
    if (mesh_rel_valid && !mesh_rel_ready) begin
      held_off++;
    end
    if (mesh_rel_valid && mesh_rel_ready) begin
      taken++;
    end
    if (event_release) begin
      events++;
    end

    if (!mesh_rel_valid || mesh_rel_ready) begin
      if (offers.size() > 0) begin
        mesh_rel_valid <= 1'b1;
        mesh_rel_queue <= offers[0].queue;
        mesh_rel_head  <= offers[0].head;
        void'(offers.pop_front());
      end else begin
        mesh_rel_valid <= 1'b0;
      end
    end
  end

  // Allocator model. Reads and pointer resets use every other cycle at most,
  // as the allocator's slots do.
  typedef struct packed {
    logic                  clear;
    logic [QUEUE_BITS-1:0] queue;
  } access_t;

  access_t accesses[$];
  logic slot = 1'b0;

  always @(posedge clk) begin
    slot       <= !slot;
    head_read  <= 1'b0;
    head_clear <= 1'b0;
    if (slot && accesses.size() > 0) begin
      head_read  <= !accesses[0].clear;
      head_clear <= accesses[0].clear;
      head_queue <= accesses[0].queue;
      void'(accesses.pop_front());
    end
  end

  // Reference heads. A read gets every release taken at an earlier edge, and
  // its value is out in the next cycle.
  logic [POINTER_BITS-1:0] model_head [QUEUES];
  logic                    read_pending = 1'b0;
  logic [QUEUE_BITS-1:0]   read_queue;
  logic [POINTER_BITS-1:0] read_expected;
  int reads = 0;

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      model_head[q] = '0;
    end
  end

  always @(posedge clk) begin
    if (read_pending) begin
      reads++;
      check(head_value === read_expected,
            $sformatf("head of queue %0d read %h, expected %h", read_queue, head_value, read_expected));
    end
    read_pending  <= rst_n && head_read;
    read_queue    <= head_queue;
    read_expected <= model_head[head_queue];

    if (rst_n && head_clear) begin
      model_head[head_queue] = '0;
    end
    if (mesh_rel_valid && mesh_rel_ready) begin
      model_head[mesh_rel_queue] = {mesh_rel_head, 6'b0};
    end
  end

  task automatic offer(input int queue, input int head);
    offers.push_back('{queue: QUEUE_BITS'(queue), head: LINE_POINTER_BITS'(head)});
  endtask

  task automatic access(input bit clear, input int queue);
    accesses.push_back('{clear: clear, queue: QUEUE_BITS'(queue)});
  endtask

  task automatic settle();
    while (offers.size() > 0 || mesh_rel_valid || accesses.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Reset and clearing
  task automatic test_reset();
    int low_cycles = 0;
    int rise_cycles = 0;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!queue_ready) begin
      @(posedge clk);
      #1;
      low_cycles++;
      if (mesh_rel_ready !== 1'b0) begin
        check(1'b0, $sformatf("mesh_rel_ready %b while queue state is cleared", mesh_rel_ready));
        break;
      end
    end
    check(low_cycles >= QUEUES, $sformatf("queue state cleared after %0d cycles", low_cycles));
    while (mesh_rel_ready !== 1'b1 && rise_cycles < 8) begin
      @(posedge clk);
      #1;
      rise_cycles++;
    end
    check(mesh_rel_ready === 1'b1, "mesh_rel_ready rises once queue state is cleared");
  endtask

  // Every head reads 0 after clearing
  task automatic test_cleared();
    for (int q = 0; q < 8; q++) begin
      access(1'b0, q * 37);
    end
    settle();
  endtask

  // Two queues, a release in every cycle in the order of the pattern, from
  // either slot phase. A later release to a queue replaces the earlier one, so
  // the two use at most two of the four entries and the mesh is never held off.
  task automatic test_two_queues(input string pattern, input bit phase);
    int held_before;
    int head_a = 100;
    int head_b = 1000;

    while (slot != phase) begin
      @(posedge clk);
    end
    held_before = held_off;
    for (int i = 0; i < 200; i++) begin
      if (pattern.len() == 0 ? $urandom_range(1) == 0 : pattern[i % pattern.len()] == "A") begin
        offer(QUEUE_A, head_a++);
      end else begin
        offer(QUEUE_B, head_b++);
      end
    end
    for (int i = 0; i < 100; i++) begin
      access(1'b0, i % 3 == 2 ? QUEUE_IDLE : i % 3 == 1 ? QUEUE_B : QUEUE_A);
    end
    settle();
    check(held_off == held_before,
          $sformatf("releases of two queues in order %s from slot phase %0d held off for %0d cycles",
                    pattern.len() == 0 ? "random" : pattern, phase, held_off - held_before));
  endtask

  // Eight queues, a release in every cycle. The buffer drains at most every
  // other cycle, so it fills and must hold the mesh off without losing a head.
  task automatic test_eight_queues();
    int held_before = held_off;

    for (int i = 0; i < 200; i++) begin
      offer(SPREAD_FIRST + i % SPREAD_QUEUES, 2000 + i);
    end
    for (int i = 0; i < 100; i++) begin
      access(1'b0, SPREAD_FIRST + (i * 3) % SPREAD_QUEUES);
    end
    settle();
    check(held_off > held_before, "releases of eight queues held off while the buffer is full");
  endtask

  // Last heads once the buffer has drained
  task automatic test_drained();
    access(1'b0, QUEUE_A);
    access(1'b0, QUEUE_B);
    access(1'b0, QUEUE_IDLE);
    for (int q = SPREAD_FIRST; q < SPREAD_FIRST + SPREAD_QUEUES; q++) begin
      access(1'b0, q);
    end
    settle();
    check(events == taken, $sformatf("%0d release events for %0d releases", events, taken));
  endtask

  // Reset pointers discards a waiting release and a drained one
  task automatic test_reset_pointers();
    offer(40, 77);
    offer(41, 78);
    settle();
    access(1'b0, 40);
    access(1'b1, 40);
    access(1'b0, 40);
    settle();

    offer(42, 79);
    while (offers.size() > 0 || !(mesh_rel_valid && mesh_rel_ready)) begin
      @(posedge clk);
    end
    access(1'b1, 42);
    access(1'b0, 42);
    access(1'b0, 41);
    settle();
  endtask

  initial begin
    test_reset();
    $display("%0t: cleared", $time);
    test_cleared();
    foreach (PATTERNS[i]) begin
      for (int phase = 0; phase < 2; phase++) begin
        $display("%0t: two_queues %s %0d", $time, PATTERNS[i].len() == 0 ? "random" : PATTERNS[i], phase);
        test_two_queues(PATTERNS[i], phase[0]);
      end
    end
    $display("%0t: eight_queues", $time);
    test_eight_queues();
    $display("%0t: drained", $time);
    test_drained();
    $display("%0t: reset_pointers", $time);
    test_reset_pointers();

    $display("releases %0d, held off %0d cycles, reads %0d", taken, held_off, reads);
    $display("%0d passed, %0d failed", passed_count, failed_count);
    if (failed_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50us;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed_count, failed_count + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
