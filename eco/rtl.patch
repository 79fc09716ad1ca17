Pop scheduler: a read-edge priority that no snoop flood can starve

Reason: the pop flood unit test (make -f tests/unit/pop_flood/Makefile) fails on
release 1.1 for two, three and four ports. Under a continuous snoop flood a
bank's free read edges come every fourth cycle, in step with the turning
priority, so one port takes every free edge and the others never pop.

Change: a port that claimed a read edge and did not pop is made urgent at the
fourth cycle after, when a snoop has held the bank's edge between, and after
16 cycles in any case; urgent ports go first, the longest waiting first, and
the turning order decides the rest.

diff --git a/rtl/top/pop_scheduler.sv b/rtl/top/pop_scheduler.sv
index b18e09c..d1598be 100644
--- a/rtl/top/pop_scheduler.sv
+++ b/rtl/top/pop_scheduler.sv
@@ -83,6 +83,11 @@ module pop_scheduler
   // register in D+9, which is when the port's line holder is loaded.
   localparam int DECISION_TO_RECORD = 9;
 
+  // A port that lost a read edge goes first at the fourth cycle after it,
+  // when a snoop has held the bank's edge between, and after 16 in any case.
+  localparam logic [3:0] SNOOPED_WAIT_AGE = 4'd3;
+  localparam logic [3:0] LONG_WAIT_AGE = 4'd15;
+
   typedef struct packed {
     logic last;
     logic complete;
@@ -160,6 +165,10 @@ module pop_scheduler
   logic [PORTS-1:0][2:0]                     idle_history;
   logic [PORTS-1:0][2:0]                     holder_wait;
   logic [1:0]                                first_port;
+  logic [PORTS-1:0]                          edge_waiting;
+  logic [PORTS-1:0]                          edge_snooped;
+  logic [PORTS-1:0][3:0]                     edge_wait_age;
+  logic [PORTS-1:0]                          urgent;
 
   // occupancy of the next frame edges and east slots
   logic [BANKS-1:0]                          horizon_busy;
@@ -312,11 +321,57 @@ module pop_scheduler
     end
   end
 
-  // rotating priority, ahead[p][q] when port q is served before port p
+  // Priority. The turning order moves on every cycle. Under a snoop flood a
+  // bank's free read edges come every fourth cycle, in step with it, so the
+  // same port would be first at each of them. A port that claimed a read edge
+  // and did not pop is therefore made urgent, and urgent ports go first, the
+  // longest waiting first. ahead[p][q] when port q is served before port p.
   always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      logic snooped_wait;
+      logic long_wait;
+
+      snooped_wait = edge_snooped[p] && (edge_wait_age[p] >= SNOOPED_WAIT_AGE);
+      long_wait    = edge_wait_age[p] == LONG_WAIT_AGE;
+      urgent[p]    = edge_waiting[p] && (snooped_wait || long_wait);
+    end
+
     for (int p = 0; p < PORTS; p++) begin
       for (int q = 0; q < PORTS; q++) begin
-        ahead[p][q] = (2'(q) - first_port) < (2'(p) - first_port);
+        if (urgent[q] != urgent[p]) begin
+          ahead[p][q] = urgent[q];
+        end else if (urgent[q] && (edge_wait_age[q] != edge_wait_age[p])) begin
+          ahead[p][q] = edge_wait_age[q] > edge_wait_age[p];
+        end else begin
+          ahead[p][q] = (2'(q) - first_port) < (2'(p) - first_port);
+        end
+      end
+    end
+  end
+
+  // Read-edge waits. A wait ends when the port pops or stops wanting to.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      edge_waiting  <= '0;
+      edge_snooped  <= '0;
+      edge_wait_age <= '0;
+    end else begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (grant[p] || !want[p]) begin
+          edge_waiting[p]  <= 1'b0;
+          edge_snooped[p]  <= 1'b0;
+          edge_wait_age[p] <= '0;
+        end else if (edge_waiting[p]) begin
+          if (snoop_request_valid && (snoop_bank == head_bank[p])) begin
+            edge_snooped[p] <= 1'b1;
+          end
+          if (edge_wait_age[p] != LONG_WAIT_AGE) begin
+            edge_wait_age[p] <= edge_wait_age[p] + 4'd1;
+          end
+        end else if (claim_frame[p]) begin
+          edge_waiting[p] <= 1'b1;
+          edge_snooped[p] <= (snoop_request_valid && (snoop_bank == head_bank[p])) || beyond_busy[head_bank[p]];
+        end
       end
     end
   end
