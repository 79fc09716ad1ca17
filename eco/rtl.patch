Pop scheduler: a read-edge priority that no snoop flood can starve

Reason: the pop flood unit test (make -f tests/unit/pop_flood/Makefile) fails on
release 1.1 for two, three and four ports. Under a continuous snoop flood a
bank's free read edges come every fourth cycle, in step with the turning
priority, so one port takes every free edge and the others never pop.

Change: a port that claimed a read edge and did not pop starts waiting. It is
urgent from the third cycle after, when a snoop has held the bank's edge
between, and after 16 cycles in any case. The urgent port that has waited
longest leads the turning order in place of first_port. The lead port is kept
as a named net, so that the released decision logic takes it where it took
first_port.

diff --git a/rtl/top/pop_scheduler.sv b/rtl/top/pop_scheduler.sv
index b18e09c..c4f47e6 100644
--- a/rtl/top/pop_scheduler.sv
+++ b/rtl/top/pop_scheduler.sv
@@ -83,6 +83,11 @@ module pop_scheduler
   // register in D+9, which is when the port's line holder is loaded.
   localparam int DECISION_TO_RECORD = 9;
 
+  // A port that lost a read edge becomes urgent at the third cycle after it,
+  // when a snoop has held the bank's edge between, and after 16 in any case.
+  localparam logic [3:0] SNOOPED_WAIT_AGE = 4'd2;
+  localparam logic [3:0] LONG_WAIT_AGE = 4'd15;
+
   typedef struct packed {
     logic last;
     logic complete;
@@ -160,6 +165,18 @@ module pop_scheduler
   logic [PORTS-1:0][2:0]                     idle_history;
   logic [PORTS-1:0][2:0]                     holder_wait;
   logic [1:0]                                first_port;
+  logic [PORTS-1:0]                          edge_waiting;
+  logic [PORTS-1:0]                          edge_snooped;
+  logic [PORTS-1:0][3:0]                     edge_wait_age;
+  logic [PORTS-1:0]                          urgent;
+  logic [PORTS-1:0][PORTS-1:0]               waited_longer;
+  logic [PORTS-1:0]                          wait_stays;
+  logic [PORTS-1:0]                          wait_starts;
+  logic [PORTS-1:0]                          wait_snoop;
+  logic [PORTS-1:0][3:0]                     wait_age_next;
+  // The lead port stays a named net, so that the released decision logic
+  // takes it in place of first_port's output.
+  (* keep *) logic [1:0]                     lead_port;
 
   // occupancy of the next frame edges and east slots
   logic [BANKS-1:0]                          horizon_busy;
@@ -312,11 +329,84 @@ module pop_scheduler
     end
   end
 
-  // rotating priority, ahead[p][q] when port q is served before port p
+  // Priority. The order turns every cycle, from first_port. Under a snoop
+  // flood a bank's free read edges come every fourth cycle, in step with it,
+  // so the same port would lead at each of them. A port that claimed a read
+  // edge and did not pop therefore becomes urgent, and the urgent port that
+  // has waited longest leads the order in place of first_port.
   always_comb begin
+    logic [PORTS-1:0] longest;
+
+    lead_port = first_port;
+    for (int p = 0; p < PORTS; p++) begin
+      longest[p] = urgent[p];
+      for (int q = 0; q < PORTS; q++) begin
+        if ((q != p) && urgent[q] && !waited_longer[p][q]) begin
+          longest[p] = 1'b0;
+        end
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      if (longest[p]) begin
+        lead_port = 2'(p);
+      end
+    end
+
+    // ahead[p][q] when port q is served before port p
     for (int p = 0; p < PORTS; p++) begin
       for (int q = 0; q < PORTS; q++) begin
-        ahead[p][q] = (2'(q) - first_port) < (2'(p) - first_port);
+        ahead[p][q] = (2'(q) - lead_port) < (2'(p) - lead_port);
+      end
+    end
+  end
+
+  // Read-edge waits. A wait ends when the port pops or stops wanting to.
+  always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      wait_stays[p]    = want[p] && !grant[p];
+      wait_starts[p]   = wait_stays[p] && !edge_waiting[p] && claim_frame[p];
+      wait_snoop[p]    = snoop_request_valid && (snoop_bank == head_bank[p]);
+      wait_age_next[p] = (edge_wait_age[p] == LONG_WAIT_AGE) ? LONG_WAIT_AGE : edge_wait_age[p] + 4'd1;
+    end
+  end
+
+  // urgent and waited_longer are registers, so that the lead port comes
+  // only a few gates after first_port.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      edge_waiting  <= '0;
+      edge_snooped  <= '0;
+      edge_wait_age <= '0;
+      urgent        <= '0;
+      waited_longer <= '0;
+    end else begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (!wait_stays[p]) begin
+          edge_waiting[p]  <= 1'b0;
+          edge_snooped[p]  <= 1'b0;
+          edge_wait_age[p] <= '0;
+          urgent[p]        <= 1'b0;
+        end else if (edge_waiting[p]) begin
+          edge_snooped[p]  <= edge_snooped[p] || wait_snoop[p];
+          edge_wait_age[p] <= wait_age_next[p];
+          urgent[p]        <= ((edge_snooped[p] || wait_snoop[p]) && (wait_age_next[p] >= SNOOPED_WAIT_AGE))
+                           || (wait_age_next[p] == LONG_WAIT_AGE);
+        end else if (wait_starts[p]) begin
+          edge_waiting[p] <= 1'b1;
+          edge_snooped[p] <= wait_snoop[p] || beyond_busy[head_bank[p]];
+        end
+
+        // A port that starts waiting is behind every port already waiting,
+        // and ports that start together are taken in port order.
+        for (int q = 0; q < PORTS; q++) begin
+          if (wait_starts[p] && wait_starts[q]) begin
+            waited_longer[p][q] <= p < q;
+          end else if (wait_starts[p]) begin
+            waited_longer[p][q] <= 1'b0;
+          end else if (wait_starts[q]) begin
+            waited_longer[p][q] <= 1'b1;
+          end
+        end
       end
     end
   end
