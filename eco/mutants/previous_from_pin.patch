--- a/rtl/top_budget.sv
+++ b/rtl/top_budget.sv
@@ -39,7 +39,7 @@
       strobe_previous <= 1'b0;
     end else begin
       strobe <= dl_strobe;
-      strobe_previous <= strobe;
+      strobe_previous <= dl_strobe;
     end
   end
 
