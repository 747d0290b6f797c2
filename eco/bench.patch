--- a/tb/tb_ancud_ldpc.sv
+++ b/tb/tb_ancud_ldpc.sv
@@ -533,15 +533,55 @@
     previous_out_fields = {out_first, out_last, out_user, out_seq, out_parity_ok};
   endtask
 
+  // DEADLINE STROBE
+  // The limit is lowered once at each edge at which dl_strobe is high after an edge at which it was
+  // low. The port register reads 0 from E4 to the edge before F, so a strobe held across the end of a
+  // core reset rises again at F. Edges are counted from R1, as in track_core_reset.
+  localparam int CORE_RUN_EDGE = 19;       // F
+  // the configuration sent after a core reset sets ITER_MAX at one of these edges, with the register
+  // port running
+  localparam int LANDING_FIRST_EDGE = 34;
+  localparam int LANDING_LAST_EDGE = 37;
+  bit strobe_last = 1'b0;                  // the port register: dl_strobe at the last edge
+  bit strobe_resetting = 1'b0;
+  int strobe_low_edges = 0;
+  int strobe_high_edges = LANDING_LAST_EDGE;
+  longint ppdu_cycle = -2;                 // edge that took the last PPDU-start beat
+
   task automatic strobe_step();
+    bit rise;
     int value;
-    if (dl_strobe && limit_now >= 0) begin
-      value = limit_now - int'(shadow_iter[19:16]);
-      if (value < int'(shadow_iter[11:8])) value = int'(shadow_iter[11:8]);
-      // a strobe never raises the limit
-      if (value > limit_now) value = limit_now;
-      limit_event(value);
+    if (!rst_core_n) begin
+      if (!strobe_resetting) strobe_low_edges = 0;
+      strobe_resetting = 1'b1;
+      strobe_high_edges = 0;
+    end else if (strobe_high_edges < LANDING_LAST_EDGE) strobe_high_edges++;
+    if (strobe_resetting) strobe_low_edges++;
+    if (strobe_high_edges >= CORE_RUN_EDGE) strobe_resetting = 1'b0;
+    if (strobe_resetting && strobe_low_edges >= 4) begin
+      strobe_last = 1'b0;
+      return;
+    end
+
+    rise = dl_strobe === 1'b1 && !strobe_last;
+    strobe_last = dl_strobe === 1'b1;
+    if (!rise || limit_now < 0) return;
+
+    // A rise before the configuration's landing lowers the reset value, which the landing replaces.
+    // One at the landing's possible edges, or with the register port in reset, leaves the limit unknown.
+    if (strobe_high_edges < LANDING_LAST_EDGE) begin
+      if (strobe_high_edges >= LANDING_FIRST_EDGE || cfg_episode) limit_event(-1);
+      return;
     end
+
+    // the edge after a PPDU-start beat is lost to ITER_MAX
+    if (cycle == ppdu_cycle + 1) return;
+
+    value = limit_now - int'(shadow_iter[19:16]);
+    if (value < int'(shadow_iter[11:8])) value = int'(shadow_iter[11:8]);
+    // a strobe never raises the limit
+    if (value > limit_now) value = limit_now;
+    limit_event(value);
   endtask
 
   // INGRESS DRIVER
@@ -622,7 +662,10 @@
       else begin
         if (job_beat == 0) begin
           job_first_cycle = cycle;
-          if (job.ppdu && job.code[3:2] != 2'b11 && !job_void && rst_core_n) limit_event(int'(shadow_iter[3:0]));
+          if (job.ppdu && job.code[3:2] != 2'b11 && !job_void && rst_core_n) begin
+            limit_event(int'(shadow_iter[3:0]));
+            ppdu_cycle = cycle;
+          end
         end
         if (core_episode) job_void = 1'b1;
         job_beat++;
@@ -972,6 +1015,72 @@
     dl_strobe <= 1'b0;
   endtask
 
+  task automatic hold_strobe(input int cycles);
+    @(posedge clk_core);
+    dl_strobe <= 1'b1;
+    repeat (cycles) @(posedge clk_core);
+    dl_strobe <= 1'b0;
+  endtask
+
+  // The codeword of the current OFFSET whose bits and parity differ at every limit, so that its result
+  // names the one limit it was decoded at, and which is the shortest at the given limit.
+  function automatic int limit_probe(input bit early_stop, input int limit);
+    int best;
+    int columns;
+    bit apart;
+    best = -1;
+    for (int set = 0; set < SETS; set++) begin
+      if (set_offsets[set] != shadow_offset()) continue;
+      for (int n = 0; n < set_count[set]; n++) begin
+        int index;
+        index = set_base[set] + n;
+        columns = information_columns(code_memory[index]);
+        if (columns > KEPT_COLUMNS) columns = KEPT_COLUMNS;
+        apart = 1'b1;
+        for (int low = 1; low < LIMITS && apart; low++)
+          for (int high = low + 1; high <= LIMITS && apart; high++) begin
+            bit same;
+            same = model_parity(index, early_stop, low) == model_parity(index, early_stop, high);
+            for (int column = 0; column < columns && same; column++)
+              if (model_bits(index, early_stop, low, column) != model_bits(index, early_stop, high, column)) same = 1'b0;
+            if (same) apart = 1'b0;
+          end
+        if (apart && (best < 0 || model_cycles(index, early_stop, limit) < model_cycles(best, early_stop, limit))) best = index;
+      end
+    end
+    return best;
+  endfunction
+
+  // One probe codeword without PPDU start, which must decode at the given limit alone.
+  task automatic expect_limit(input int probe, input int limit, input string name);
+    int records;
+    logic [LIMITS:1] expected;
+    records = deliveries.size();
+    add_codeword(probe, 0, 1'b0);
+    wait_idle(name);
+    expected = '0;
+    expected[limit] = 1'b1;
+    if (deliveries.size() != records + 1)
+      fail($sformatf("%s: the probe codeword did not decode at limit %0d", name, limit));
+    else if (deliveries[$].limits != expected)
+      fail($sformatf("%s: the probe codeword decoded at limits %b, expected limit %0d alone", name, deliveries[$].limits, limit));
+  endtask
+
+  // A PPDU-start beat taken at a planned edge, with a strobe that rises at the given edge from it and
+  // stays high for 40 cycles. Called at a falling edge on an idle array.
+  task automatic strobe_across_ppdu(input int probe, input int rise, input string name);
+    longint beat;
+    beat = cycle + 4;
+    while (cycle <= beat + longint'(rise) + 40) begin
+      if (cycle == beat - 1) add_codeword(probe, 0, 1'b1);
+      if (cycle == beat + longint'(rise)) dl_strobe = 1'b1;
+      if (cycle == beat + longint'(rise) + 40) dl_strobe = 1'b0;
+      @(negedge clk_core);
+    end
+    wait_idle(name);
+    if (ppdu_cycle != beat) fail($sformatf("bench: %s: the PPDU-start beat was taken at edge %0d, not %0d", name, ppdu_cycle, beat));
+  endtask
+
   function automatic int member(input int set, input int n);
     return set_base[set] + (n % set_count[set]);
   endfunction
@@ -1347,6 +1456,7 @@
   task automatic test_deadline();
     int lowered;
     int first_record;
+    int probe;
     start_up();
     configure(CTRL_DEFAULT, 32'h0002_0307);
 
@@ -1388,6 +1498,69 @@
     for (int record = deliveries.size() - 3; record < deliveries.size(); record++)
       if (deliveries[record].limits != 8'b0000_0001)
         fail($sformatf("codeword %0d after a strobe to limit 0 matched limits %b", deliveries[record].number, deliveries[record].limits));
+
+    // RELEASE 1.3: ONE STEP FOR EACH RISING EDGE
+    // Each case starts from ITER_MAX, set by a PPDU start or a core reset, and a probe codeword reads
+    // the limit back.
+    configure(32'h0000_0010, 32'h0001_0104);
+    probe = limit_probe(1'b0, 4);
+    if (probe < 0) abort_run("bench: no codeword of OFFSET 1 decodes differently at every limit");
+
+    add_codeword(probe, 0, 1'b1);
+    wait_idle("PPDU start before a held strobe");
+    hold_strobe(20);
+    settle();
+    expect_limit(probe, 3, "a strobe held for 20 cycles");
+
+    add_codeword(probe, 0, 1'b1);
+    wait_idle("PPDU start before strobes in consecutive cycles");
+    hold_strobe(2);
+    settle();
+    expect_limit(probe, 3, "a strobe high in two consecutive cycles");
+
+    add_codeword(probe, 0, 1'b1);
+    wait_idle("PPDU start before two strobes");
+    strobe();
+    strobe();
+    settle();
+    expect_limit(probe, 2, "two strobes with one low cycle between them");
+
+    // ITER_MAX replaces a rise before the beat or at it, a rise at the next edge is lost, and
+    // the held strobe is not counted again.
+    strobe_across_ppdu(probe, -3, "a strobe rising three edges before a PPDU-start beat");
+    expect_limit(probe, 4, "a strobe rising three edges before a PPDU-start beat");
+    strobe_across_ppdu(probe, 0, "a strobe rising at a PPDU-start beat");
+    expect_limit(probe, 4, "a strobe rising at a PPDU-start beat");
+    strobe_across_ppdu(probe, 1, "a strobe rising at the edge after a PPDU-start beat");
+    expect_limit(probe, 4, "a strobe rising at the edge after a PPDU-start beat");
+    strobe_across_ppdu(probe, 2, "a strobe rising two edges after a PPDU-start beat");
+    expect_limit(probe, 3, "a strobe rising two edges after a PPDU-start beat");
+
+    // A strobe held across the end of a core reset rises again at F, and the configuration that
+    // lands after the reset replaces that step by ITER_MAX.
+    dl_strobe <= 1'b1;
+    repeat (10) @(negedge clk_core);
+    core_reset_pulse(20, 1'b0);
+    repeat (100) @(negedge clk_core);
+    dl_strobe <= 1'b0;
+    settle();
+    expect_limit(probe, 4, "a strobe held across the end of a core reset");
+
+    // A strobe held while a write of ITER lands steps once with the old ITER_STEP, and the new one
+    // applies from the next rising edge.
+    add_codeword(probe, 0, 1'b1);
+    wait_idle("PPDU start before a write of ITER");
+    dl_strobe <= 1'b1;
+    write_register(ADDRESS_ITER, 32'h0002_0104);
+    repeat (100) @(negedge clk_core);
+    dl_strobe <= 1'b0;
+    settle();
+    expect_limit(probe, 3, "a strobe held while a write of ITER lands");
+    add_codeword(probe, 0, 1'b1);
+    wait_idle("PPDU start after a write of ITER");
+    strobe();
+    settle();
+    expect_limit(probe, 2, "the first strobe after a write of ITER");
   endtask
 
   task automatic test_regs();
