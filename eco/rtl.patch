--- a/rtl/top_budget.sv
+++ b/rtl/top_budget.sv
@@ -30,15 +30,22 @@
 
   // STROBE PORT REGISTER
   logic strobe;
+  logic strobe_previous;
+  logic strobe_rise;
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       strobe <= 1'b0;
+      strobe_previous <= 1'b0;
     end else begin
       strobe <= dl_strobe;
+      strobe_previous <= strobe;
     end
   end
 
+  // A strobe held high for several cycles is one deadline step.
+  assign strobe_rise = strobe && !strobe_previous;
+
   // LIVE LIMIT
   logic       config_seen;
   logic [3:0] limit;
@@ -62,7 +69,7 @@
       limit <= 4'd8;
     end else if (ppdu_start || (config_valid && !config_seen)) begin
       limit <= iter_max;
-    end else if (strobe && limit > iter_min) begin
+    end else if (strobe_rise && limit > iter_min) begin
       limit <= stepped;
     end
   end
