--- a/rtl/top_budget.sv
+++ b/rtl/top_budget.sv
@@ -44,7 +44,7 @@
   end
 
   // A strobe held high for several cycles is one deadline step.
-  assign strobe_rise = strobe && !strobe_previous;
+  assign strobe_rise = strobe;
 
   // LIVE LIMIT
   logic       config_seen;
