--- a/tb/tb_rbp_top.sv
+++ b/tb/tb_rbp_top.sv
@@ -1438,6 +1438,176 @@
     u_mesh.snoop_percent = 0;
   endtask
 
+  // snoop flood on one bank
+
+  localparam int FLOOD_QUEUES = 4;
+  localparam int FLOOD_SETTLE = 200;
+  localparam int FLOOD_CYCLES = 2000;
+
+  int flood_ports = 0;
+  bit flood_measuring = 0;
+  longint flood_last_tail [4];
+  int flood_tails [4];
+  int flood_longest_gap [4];
+
+  // Queues of bank 0, FLOOD_QUEUES for each port, taken in turn so that no message waits on the one before it
+  function automatic int flood_queue(int p, int k);
+    return 64 + 8 * (k % FLOOD_QUEUES) + 2 * p;
+  endfunction
+
+  function automatic int flood_port(int q);
+    return (q >= 64 && q < 64 + 8 * FLOOD_QUEUES && q % 2 == 0) ? (q % 8) / 2 : -1;
+  endfunction
+
+  // Every flood message is a single pop, its last, and its tail update leaves the east edge exactly 16 cycles
+  // after that pop is decided, so a port's tail updates are spaced as its pop decisions are. The unit test's
+  // port offers its next pop two cycles after a decision, and a gap of g cycles here holds a read-edge wait of
+  // at most g - 2 cycles as that test counts it. It is exactly g - 2 when the port has its next pop in hand by
+  // then. With three or four ports on the bank this holds for every port that the priority serves fairly,
+  // because the allocation round trip that paces a port (one message in about ten cycles here) is shorter
+  // than its share of the free read edges (12 and 16 cycles). With two ports the round trip is the longer, so
+  // the gap is no measure of the wait, and only the count at the partitions' pins in make's runs judges them.
+  always @(negedge core_clk) begin
+    if (flood_ports > 0 && mesh_tail_valid) begin
+      int p;
+      p = flood_port(int'(mesh_tail_queue));
+      if (p >= 0) begin
+        if (flood_measuring && core_cycle - flood_last_tail[p] > flood_longest_gap[p])
+          flood_longest_gap[p] = core_cycle - flood_last_tail[p];
+        if (flood_measuring) flood_tails[p]++;
+        flood_last_tail[p] = core_cycle;
+      end
+    end
+  end
+
+  // Flood starts. Four ports join a flood one after the other, two cycles apart, and each port's tail updates
+  // are spaced from its first on. Which port waits longest, and so leads, then depends on the order in which
+  // they started, and the 24 orders give every pair of ports both ways round. A gap holds the port's wait and
+  // the time it had no pop in hand, and that time is shorter than its share of the free read edges (16 cycles),
+  // as above, so no gap may be longer than 16 + 14 + 2 = 32 cycles. Each start lasts FLOOD_START_CYCLES.
+  localparam int FLOOD_START_CYCLES = 1000;
+  localparam int FLOOD_START_LIMIT = 4 * 4 + (4 * (4 - 1) + 2) + 2;
+
+  bit flood_starting = 0;
+  longint flood_start_last [4];
+  int flood_start_gap [4];
+
+  always @(negedge core_clk) begin
+    if (flood_starting && mesh_tail_valid) begin
+      int p;
+      p = flood_port(int'(mesh_tail_queue));
+      if (p >= 0) begin
+        if (flood_start_last[p] >= 0 && core_cycle - flood_start_last[p] > flood_start_gap[p])
+          flood_start_gap[p] = core_cycle - flood_start_last[p];
+        flood_start_last[p] = core_cycle;
+      end
+    end
+  end
+
+  task automatic flood_start(int order [4], output int longest);
+    int turn [4] = '{default: 0};
+    int queues [$];
+    int p;
+    phase = $sformatf("flood start in the order %0d %0d %0d %0d", order[0], order[1], order[2], order[3]);
+    for (int i = 0; i < 4; i++) for (int k = 0; k < FLOOD_QUEUES; k++) queues.push_back(flood_queue(order[i], k));
+    flood_start_gap = '{default: 0};
+    flood_start_last = '{default: -1};
+    flood_starting = 1;
+    u_mesh.snoop_queues = queues;
+    u_mesh.snoop_percent = 100;
+    for (int cycle = 0; cycle < FLOOD_START_CYCLES; cycle++) begin
+      for (int i = 0; i < 4; i++) begin
+        p = order[i];
+        if (cycle >= 2 * i) begin
+          while (board.traffic[p].directed_queue.size() < 4) begin
+            send(p, flood_queue(p, turn[p]), $urandom_range(16, 1));
+            turn[p]++;
+          end
+        end
+      end
+      @(posedge core_clk);
+    end
+    flood_starting = 0;
+    u_mesh.snoop_percent = 0;
+    longest = 0;
+    for (int i = 0; i < 4; i++) begin
+      p = order[i];
+      if (flood_start_last[p] < 0)
+        fail($sformatf("port %0d posted no tail update in the flood start in the order %0d %0d %0d %0d", p,
+                       order[0], order[1], order[2], order[3]));
+      if (flood_start_gap[p] > FLOOD_START_LIMIT)
+        fail($sformatf("port %0d posted tail updates %0d cycles apart in the flood start in the order %0d %0d %0d %0d, more than %0d",
+                       p, flood_start_gap[p], order[0], order[1], order[2], order[3], FLOOD_START_LIMIT));
+      if (flood_start_gap[p] > longest) longest = flood_start_gap[p];
+    end
+    wait_sent(20000);
+    for (int i = 0; i < 20000 && board.open_messages() > 0; i++) @(posedge core_clk);
+  endtask
+
+  // Two, three and then four ports send one-flit messages to bank 0 while the mesh snoops the bank at every
+  // chance. A message that short is one pop, a merge or a new tail, so every pop needs a frame. The flood
+  // starts in every order of the four ports follow.
+  task automatic run_snoop_flood();
+    int worst = 0;
+    int turn [4] = '{default: 0};
+    for (int p = 0; p < 4; p++) for (int k = 0; k < FLOOD_QUEUES; k++) setup_queue(flood_queue(p, k), 6);
+    core_cycles(100);
+    for (int ports = 2; ports <= 4; ports++) begin
+      int limit = 4 * (ports - 1) + 2;
+      int queues [$];
+      phase = $sformatf("snoop flood of %0d ports", ports);
+      for (int p = 0; p < ports; p++) for (int k = 0; k < FLOOD_QUEUES; k++) queues.push_back(flood_queue(p, k));
+      flood_last_tail = '{default: core_cycle};
+      flood_tails = '{default: 0};
+      flood_longest_gap = '{default: 0};
+      flood_ports = ports;
+      u_mesh.snoop_queues = queues;
+      u_mesh.snoop_percent = 100;
+      for (int cycle = 0; cycle < FLOOD_SETTLE + FLOOD_CYCLES; cycle++) begin
+        for (int p = 0; p < ports; p++) begin
+          while (board.traffic[p].directed_queue.size() < 4) begin
+            send(p, flood_queue(p, turn[p]), $urandom_range(16, 1));
+            turn[p]++;
+          end
+        end
+        flood_measuring = cycle >= FLOOD_SETTLE;
+        @(posedge core_clk);
+      end
+      flood_measuring = 0;
+      u_mesh.snoop_percent = 0;
+      for (int p = 0; p < ports; p++) begin
+        int wait_bound;
+        if (core_cycle - flood_last_tail[p] > flood_longest_gap[p]) flood_longest_gap[p] = core_cycle - flood_last_tail[p];
+        wait_bound = flood_longest_gap[p] - 2;
+        $display("- %0d ports: port %0d posted %0d tail updates in %0d cycles, at most %0d cycles apart", ports, p,
+                 flood_tails[p], FLOOD_CYCLES, flood_longest_gap[p]);
+        if (ports > 2 && wait_bound > limit)
+          fail($sformatf("port %0d waited up to %0d cycles for a read edge in the flood of %0d ports, more than %0d", p,
+                         wait_bound, ports, limit));
+        if (ports > 2 && wait_bound > worst) worst = wait_bound;
+      end
+      wait_sent(20000);
+      for (int i = 0; i < 20000 && board.open_messages() > 0; i++) @(posedge core_clk);
+    end
+    flood_ports = 0;
+    $display("FIGURE pop_wait %0d", worst);
+    begin
+      int starts = 0;
+      int start_worst = 0;
+      int longest;
+      for (int a = 0; a < 4; a++) for (int b = 0; b < 4; b++) for (int c = 0; c < 4; c++) begin
+        int order [4];
+        if (a == b || a == c || b == c) continue;
+        order = '{a, b, c, 6 - a - b - c};
+        flood_start(order, longest);
+        if (longest > start_worst) start_worst = longest;
+        starts++;
+      end
+      $display("- flood starts in %0d orders: tail updates at most %0d cycles apart, limit %0d", starts, start_worst,
+               FLOOD_START_LIMIT);
+    end
+  endtask
+
   // drop counters past their lower half
 
   localparam int DROP_RUN = 65535;
@@ -1592,6 +1762,7 @@
       "ring_reset": run_ring_reset();
       "reset_min": run_reset_min();
       "order": run_order();
+      "snoop_flood": run_snoop_flood();
       "drop_counts": run_drop_counts();
       default: fail($sformatf("no test named %s", test));
     endcase
--- /dev/null
+++ b/tb/tb_pop_pins.sv
@@ -0,0 +1,82 @@
+// The top-level testbench with each port's pop waits in the snoop flood run counted at the partition's pins
+
+module tb_pop_pins;
+
+  import rbp_tb_pkg::*;
+
+  tb_rbp_top u_bench ();
+
+  int pending [4] = '{default: 0};
+  bit [2:0] announced [4] = '{default: '0};
+  int since_pop [4] = '{default: 0};
+  int waiting [4] = '{default: 0};
+  int longest [4] = '{default: 0};
+  int pops [4] = '{default: 0};
+  bit measuring_before = 0;
+  int worst = 0;
+
+  function automatic bit [1:0] pins(int p);
+    case (p)
+      0: return {u_bench.dut.u_port0.sched_avail, u_bench.dut.u_port0.sched_pop};
+      1: return {u_bench.dut.u_port1.sched_avail, u_bench.dut.u_port1.sched_pop};
+      2: return {u_bench.dut.u_port2.sched_avail, u_bench.dut.u_port2.sched_pop};
+      default: return {u_bench.dut.u_port3.sched_avail, u_bench.dut.u_port3.sched_pop};
+    endcase
+  endfunction
+
+  // The pins lag the scheduler. A sched_avail pulse in cycle c passes the top's input register and joins the
+  // scheduler's count of announced pops in c + 2, and a pop decided in cycle d is on sched_pop in d + 1. In
+  // cycle u the pins therefore give the decision of u - 1 and the count it was made on, the pulses up to u - 3
+  // less the pops up to u - 1. A pop can't be decided with that count at zero, so one seen then fails the run.
+  // The unit test's port offers its next pop two cycles after a decision, while a partition with pops in hand
+  // has it counted in the very next cycle. A cycle is a read-edge wait, as the unit test counts it, when the
+  // count is above zero, no pop is decided and the last decision is at least two cycles back; counting the
+  // cycle right after a decision too gives one cycle more for every port that is never short of pops.
+  always @(negedge u_bench.core_clk) begin
+    if (!u_bench.core_rst_n) begin
+      pending = '{default: 0};
+      announced = '{default: '0};
+      waiting = '{default: 0};
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        bit [1:0] seen;
+        seen = pins(p);
+        pending[p] += announced[p][2];
+        since_pop[p]++;
+        if (seen[0]) begin
+          if (pending[p] == 0) fail($sformatf("port %0d popped with no pop announced", p));
+          else pending[p]--;
+          if (u_bench.flood_measuring) pops[p]++;
+          waiting[p] = 0;
+          since_pop[p] = 0;
+        end else if (pending[p] > 0 && since_pop[p] >= 2) begin
+          waiting[p]++;
+          if (u_bench.flood_measuring && waiting[p] > longest[p]) longest[p] = waiting[p];
+        end
+        announced[p] = {announced[p][1:0], seen[1]};
+      end
+    end
+
+    if (u_bench.flood_measuring && !measuring_before) begin
+      longest = '{default: 0};
+      pops = '{default: 0};
+    end
+    if (!u_bench.flood_measuring && measuring_before) begin
+      int ports;
+      int limit;
+      ports = u_bench.flood_ports;
+      limit = 4 * (ports - 1) + 2;
+      for (int p = 0; p < ports; p++) begin
+        $display("- %0d ports at the pins: port %0d popped %0d times, longest read-edge wait %0d cycles", ports, p,
+                 pops[p], longest[p]);
+        if (longest[p] > limit)
+          fail($sformatf("port %0d waited %0d cycles for a read edge in the flood of %0d ports, more than %0d", p,
+                         longest[p], ports, limit));
+        if (longest[p] > worst) worst = longest[p];
+      end
+      if (ports == 4) $display("FIGURE pop_wait_pins %0d", worst);
+    end
+    measuring_before = u_bench.flood_measuring;
+  end
+
+endmodule
--- a/tests/unit/pop_flood/Makefile
+++ b/tests/unit/pop_flood/Makefile
@@ -1,8 +1,12 @@
 # Pop scheduler under a snoop flood, run from the repository root: make -f tests/unit/pop_flood/Makefile
-# With n ports wanting one bank, each must get a read edge within 4 (n - 1) + 2 cycles.
+# With n ports wanting one bank, each must get a read edge within 4 (n - 1) + 2 cycles, and within 18
+# cycles when three or four ports want it with no snoop at all. The sets of ports in MEMBER_SETS are bit masks:
+# 9 is ports 0 and 3, which the turning order puts last before each other; 11 and 13 add port 1 or port 2.
 
 BUILD    ?= build/pop_flood/unit
 PORTS    ?= 2 3 4
+QUIET_PORTS ?= 3 4
+MEMBER_SETS ?= 9 11 13
 HERE     := tests/unit/pop_flood
 VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 1 -O1
 
@@ -13,6 +17,18 @@
 	  $< +ports=$$ports > $$log 2>&1; \
 	  grep -E '^port |^FAIL' $$log; \
 	  if grep -qx 'BENCH PASS' $$log; then echo "$$ports ports: pass"; else echo "$$ports ports: FAIL"; failed=1; fi; \
+	done; \
+	for members in $(MEMBER_SETS); do \
+	  log=$(BUILD)/members$$members.log; \
+	  $< +members=$$members > $$log 2>&1; \
+	  grep -E '^port |^FAIL' $$log; \
+	  if grep -qx 'BENCH PASS' $$log; then echo "ports of mask $$members: pass"; else echo "ports of mask $$members: FAIL"; failed=1; fi; \
+	done; \
+	for ports in $(QUIET_PORTS); do \
+	  log=$(BUILD)/quiet$$ports.log; \
+	  $< +ports=$$ports +quiet > $$log 2>&1; \
+	  grep -E '^port |^FAIL' $$log; \
+	  if grep -qx 'BENCH PASS' $$log; then echo "$$ports ports, no snoop: pass"; else echo "$$ports ports, no snoop: FAIL"; failed=1; fi; \
 	done; exit $$failed
 
 $(BUILD)/pop_flood_tb: $(HERE)/files.f $(shell cat $(HERE)/files.f)
--- a/tests/unit/pop_flood/pop_flood_tb.sv
+++ b/tests/unit/pop_flood/pop_flood_tb.sv
@@ -110,6 +110,8 @@
   end
 
   int ports;
+  bit quiet;
+  int members[$];
   int next_message[PORTS];
   int turn;
   int pops[PORTS];
@@ -138,7 +140,7 @@
 
       grant_valid <= 1'b0;
       for (int i = 0; i < ports; i++) begin
-        p = (turn + i) % ports;
+        p = members[(turn + i) % ports];
         if ((!u_scheduler.slot_valid[2 * p] || !u_scheduler.slot_valid[2 * p + 1])
             && !(grant_valid && (grant_port == 2'(p)))) begin
           grant_valid     <= 1'b1;
@@ -146,13 +148,13 @@
           grant_queue     <= QUEUE_BITS'(2 * (PORTS * next_message[p] + p));
           grant_tail      <= POINTER_BITS'(LINE_BYTES * next_message[p]);
           next_message[p] <= (next_message[p] + 1) % 25;
-          turn            <= (p + 1) % ports;
+          turn            <= (((turn + i) % ports) + 1) % ports;
           break;
         end
       end
 
       for (int q = 0; q < PORTS; q++) begin
-        sched_avail[q] <= (q < ports)
+        sched_avail[q] <= (q inside {members})
                        && (u_scheduler.available[q] + sched_avail[q] == AVAILABLE_WIDTH'(u_scheduler.grant[q]));
         if (u_scheduler.grant[q]) begin
           pops[q]++;
@@ -167,18 +169,31 @@
 
   initial begin
     int limit;
+    int mask;
 
-    if (!$value$plusargs("ports=%d", ports) || ports < 2 || ports > PORTS) begin
-      $display("FAIL: +ports must be 2, 3 or 4");
+    // +ports=n takes ports 0 to n - 1; +members=m takes the ports whose bits
+    // are set in m, such as 9 for ports 0 and 3, the two furthest apart in
+    // the turning order.
+    if ($value$plusargs("members=%d", mask)) begin
+      for (int q = 0; q < PORTS; q++) if (mask[q]) members.push_back(q);
+    end else if ($value$plusargs("ports=%d", ports)) begin
+      for (int q = 0; q < ports && q < PORTS; q++) members.push_back(q);
+    end
+    ports = members.size();
+    if (ports < 2 || ports > PORTS) begin
+      $display("FAIL: +ports must be 2, 3 or 4, or +members must name two to four ports");
       $error("no port count");
       $finish;
     end
-    limit = 4 * (ports - 1) + 2;
+    // Without snoops a bank's read edges come every second cycle. A port
+    // that lost one is urgent 16 cycles later and leads at the next edge.
+    quiet = $test$plusargs("quiet");
+    limit = quiet ? 18 : 4 * (ports - 1) + 2;
 
     repeat (5) @(posedge clk);
     rst_n = 1'b1;
     repeat (100) @(posedge clk);
-    snoop_flood = 1'b1;
+    snoop_flood = !quiet;
     for (int q = 0; q < PORTS; q++) begin
       pops[q]    = 0;
       waited[q]  = 0;
@@ -186,7 +201,9 @@
     end
     repeat (FLOOD_CYCLES) @(posedge clk);
 
-    for (int q = 0; q < ports; q++) begin
+    foreach (members[i]) begin
+      int q;
+      q = members[i];
       $display("port %0d: %0d pops in %0d cycles, longest wait %0d cycles", q, pops[q], FLOOD_CYCLES, longest[q]);
       check(longest[q] <= limit,
             $sformatf("port %0d waited %0d cycles for a read edge, more than %0d", q, longest[q], limit));
