--- a/rtl/top_budget.sv
+++ b/rtl/top_budget.sv
@@ -36,7 +36,7 @@
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       strobe <= 1'b0;
-      strobe_previous <= 1'b0;
+      strobe_previous <= 1'b1;
     end else begin
       strobe <= dl_strobe;
       strobe_previous <= strobe;
