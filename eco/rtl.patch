diff --git a/rtl/top/pop_scheduler.sv b/rtl/top/pop_scheduler.sv
index b18e09c..d8cab6b 100644
--- a/rtl/top/pop_scheduler.sv
+++ b/rtl/top/pop_scheduler.sv
@@ -312,14 +312,25 @@ module pop_scheduler
     end
   end
 
-  // rotating priority, ahead[p][q] when port q is served before port p
-  always_comb begin
-    for (int p = 0; p < PORTS; p++) begin
-      for (int q = 0; q < PORTS; q++) begin
-        ahead[p][q] = (2'(q) - first_port) < (2'(p) - first_port);
-      end
+  // priority by service, ahead[p][q] when port q is served before port p
+  logic [PORTS-1:0][PORTS-1:0] service_ahead;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int p = 0; p < PORTS; p++)
+        for (int q = 0; q < PORTS; q++)
+          service_ahead[p][q] <= q < p;
+    end else begin
+      for (int p = 0; p < PORTS; p++)
+        for (int q = 0; q < PORTS; q++)
+          if (p != q) begin
+            if (grant[p] && !grant[q]) service_ahead[p][q] <= 1'b1;
+            else if (grant[q] && !grant[p]) service_ahead[p][q] <= 1'b0;
+          end
     end
   end
+  always_comb begin
+    ahead = service_ahead;
+  end
 
   // Each shared resource goes to the first claimant. A port that wins one
   // resource but loses another does not pop, and its claim is not passed on.
