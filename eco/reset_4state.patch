--- a/tb/tb_reset_4state.sv
+++ b/tb/tb_reset_4state.sv
@@ -6,6 +6,10 @@
   bit gate_window = 1'b0;             // a reset of the gates' domain is acting
   int gate_checks = 0;
   int gates_shut = 0;
+  bit control_checked = 1'b1;
+  int control_checks = 0;
+  int control_failures = 0;
+  int strobe_checks = 0;
 endpackage
 
 // Every clock gate's latched enable starts low. Until the first resets have ended, an unknown enable
@@ -40,8 +44,76 @@
   end
 endmodule
 
+// The engine's control inputs are known at every falling edge after the engine's first reset edge.
+// The engine is RTL under a top netlist too, so the check binds there as well.
+module engine_control_known (
+  input logic       clk_core,
+  input logic       rst_n,
+  input logic [3:0] ctl_iter_limit,
+  input logic [2:0] ctl_offset,
+  input logic       ctl_early_stop
+);
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (rst_n === 1'b0) reset_seen <= 1'b1;
+  end
+
+  always @(negedge clk_core) begin
+    if (reset_seen && reset_4state::control_checked) begin
+      reset_4state::control_checks++;
+      if ($isunknown({ctl_iter_limit, ctl_offset, ctl_early_stop})) begin
+        reset_4state::control_failures++;
+        if (reset_4state::control_failures <= 10) begin
+          $error("%m: engine control inputs unknown: ctl_iter_limit %b ctl_offset %b ctl_early_stop %b",
+                 ctl_iter_limit, ctl_offset, ctl_early_stop);
+        end
+      end
+    end
+  end
+endmodule
+
+// The strobe port register and the register behind it read 0 after every edge that resets the core
+// logic, and the live limit and both registers are known from the first such edge on. RTL only.
+module budget_strobe_reset (
+  input logic       clk_core,
+  input logic       rst_n,
+  input logic       strobe,
+  input logic       strobe_previous,
+  input logic [3:0] limit
+);
+  bit reset_edge = 1'b0;
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk_core) begin
+    reset_edge <= rst_n === 1'b0;
+    if (rst_n === 1'b0) reset_seen <= 1'b1;
+  end
+
+  always @(negedge clk_core) begin
+    if (reset_seen) begin
+      reset_4state::strobe_checks++;
+      if (reset_edge && (strobe !== 1'b0 || strobe_previous !== 1'b0)) begin
+        reset_4state::control_failures++;
+        if (reset_4state::control_failures <= 10) begin
+          $error("%m: strobe registers not 0 in the core reset: strobe %b strobe_previous %b", strobe, strobe_previous);
+        end
+      end else if ($isunknown({strobe, strobe_previous, limit})) begin
+        reset_4state::control_failures++;
+        if (reset_4state::control_failures <= 10) begin
+          $error("%m: strobe registers or limit unknown: strobe %b strobe_previous %b limit %b", strobe, strobe_previous, limit);
+        end
+      end
+    end
+  end
+endmodule
+
 module tb_reset_4state;
   bind ICGx1_ASAP7_75t_L icg_start_closed u_start_closed ();
+  bind ldpc_engine engine_control_known u_control_known (.*);
+`ifndef RESET_NETLIST
+  bind top_budget budget_strobe_reset u_strobe_reset (.*);
+`endif
 
   localparam realtime CORE_PERIOD = 1.0;
   localparam realtime CFG_PERIOD = 4.0;
@@ -53,7 +125,8 @@
   localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
 
   // DESIGN
-  // Clocks start high, so that no gate is transparent at time 0. Data inputs stay unknown.
+  // Clocks start high, so that no gate is transparent at time 0. Data inputs stay unknown. The deadline
+  // strobe is held high across every reset.
   logic clk_core = 1'b1;
   logic clk_cfg = 1'b1;
   logic rst_core_n = 1'b1;
@@ -73,6 +146,14 @@
   logic out_parity_ok;
   logic [31:0] cfg_rdata;
   logic [39:0] scan_out;
+  logic [39:0] scan_chains_known;
+
+  // In a netlist each scan output is the last flop of its chain, which the reset need not clear.
+`ifdef RESET_NETLIST
+  assign scan_chains_known = '0;
+`else
+  assign scan_chains_known = scan_out;
+`endif
 
   always #(CORE_PERIOD / 2) clk_core = ~clk_core;
   always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
@@ -98,7 +179,7 @@
     .out_user       (out_user),
     .out_seq        (out_seq),
     .out_parity_ok  (out_parity_ok),
-    .dl_strobe      (1'b0),
+    .dl_strobe      (1'b1),
     .cfg_req        (cfg_req),
     .cfg_write      (cfg_write),
     .cfg_addr       (cfg_addr),
@@ -132,7 +213,7 @@
       fail($sformatf("core outputs unknown: llr_ready %b out_valid %b out_first %b out_last %b",
                      llr_ready, out_valid, out_first, out_last));
     end
-    if (core_known && $isunknown({out_data, out_user, out_seq, out_parity_ok, scan_out})) begin
+    if (core_known && $isunknown({out_data, out_user, out_seq, out_parity_ok, scan_chains_known})) begin
       fail($sformatf("core data outputs unknown: out_data %h out_user %h out_seq %h out_parity_ok %b scan_out %h",
                      out_data, out_user, out_seq, out_parity_ok, scan_out));
     end
@@ -237,6 +318,13 @@
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test)) test = "both";
+`ifdef RESET_NETLIST
+    // A domain reset while the other is still unknown takes an unknown request into the configuration
+    // handshake. The gates then keep the configuration unknown, where the RTL's if does not take an
+    // unknown condition and leaves it at its reset value. Under a netlist only the test with both
+    // resets together checks the engines' control inputs.
+    reset_4state::control_checked = test == "both";
+`endif
     $assertoff(0, dut);
     case (test)
       "both": begin
@@ -292,8 +380,15 @@
     $display("FIGURE reset_core_checks %0d", core_checks);
     $display("FIGURE reset_cfg_checks %0d", cfg_checks);
     $display("FIGURE reset_gate_checks %0d", reset_4state::gate_checks);
+    $display("FIGURE reset_control_checks %0d", reset_4state::control_checks);
+    $display("FIGURE reset_strobe_checks %0d", reset_4state::strobe_checks);
     failures += reset_4state::gates_shut;
+    failures += reset_4state::control_failures;
     if (reset_4state::gate_checks == 0) fail("no clock gate was checked");
+    if (reset_4state::control_checked && reset_4state::control_checks == 0) fail("no engine control input was checked");
+`ifndef RESET_NETLIST
+    if (reset_4state::strobe_checks == 0) fail("no strobe register was checked");
+`endif
     if (failures != 0) begin
       $error("RESET FAIL: %0d failed checks", failures);
     end else begin
