diff --git a/rtl/glz_regfile.sv b/rtl/glz_regfile.sv
index 882179b..5cc336a 100644
--- a/rtl/glz_regfile.sv
+++ b/rtl/glz_regfile.sv
@@ -52,7 +52,7 @@ module glz_regfile (
   input  logic               trim_load_pending
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h474C5A01;
+  localparam logic [31:0] ID_VALUE = 32'h474C5A02;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
diff --git a/rtl/glz_residual_estimator.sv b/rtl/glz_residual_estimator.sv
index 7b19468..a4c5be4 100644
--- a/rtl/glz_residual_estimator.sv
+++ b/rtl/glz_residual_estimator.sv
@@ -520,6 +520,7 @@ module glz_residual_estimator (
   logic        [29:0] trim_acc      [2];
   logic signed [28:0] delta         [2];
   logic        [11:0] trim          [2];
+  logic               trim_first;           // first cycle of trim_valid
 
   assign slot = phase[14];
   assign window = acc_valid | (|phase);
@@ -538,6 +539,7 @@ module glz_residual_estimator (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       trim_load_pending <= 1'b0;
+      trim_first <= 1'b0;
       trim_valid <= 1'b0;
       for (int t = 0; t < 2; t++) begin
         pending_value[t] <= '0;
@@ -550,7 +552,9 @@ module glz_residual_estimator (
       end else if (trim_load) begin
         trim_load_pending <= 1'b1;
       end
-      trim_valid <= phase[15] | load_now;
+      // Two cycles wide, so that exactly one rising edge of axi_aclk (clk / 2) falls inside.
+      trim_first <= phase[15] | load_now;
+      trim_valid <= phase[15] | load_now | trim_first;
       for (int t = 0; t < 2; t++) begin
         if (trim_load) begin
           pending_value[t] <= load_in[t];
diff --git a/tb/glz_tb.sv b/tb/glz_tb.sv
index b22dd66..59620b8 100644
--- a/tb/glz_tb.sv
+++ b/tb/glz_tb.sv
@@ -123,12 +123,13 @@ module glz_tb;
 
   // REPORTING
   int errors = 0;
+  int max_errors = MAX_ERRORS;
   string test_name = "workload";
 
   function automatic void fail(string msg);
     errors++;
     $display("BENCH FAIL [%0d] %s", cyc, msg);
-    if (errors >= MAX_ERRORS) begin
+    if (errors >= max_errors) begin
       $display("BENCH FAIL too many errors, stopping");
       $finish;
     end
@@ -148,6 +149,7 @@ module glz_tb;
     longint seed;
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("max_errors=%d", max_errors));
     if ($value$plusargs("seed=%d", seed)) ;
     rng_state = 64'h9E3779B97F4A7C15 ^ seed;
     arith_self_check();
@@ -164,6 +166,7 @@ module glz_tb;
       "loop": test_loop();
       "bands": test_bands();
       "vectors": test_vectors();
+      "sequencer": test_sequencer();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench_finish();
diff --git a/tb/glz_tb_drive.svh b/tb/glz_tb_drive.svh
index bc56768..9654914 100644
--- a/tb/glz_tb_drive.svh
+++ b/tb/glz_tb_drive.svh
@@ -132,6 +132,25 @@
   endfunction
 
   // TRIMS
+  // A pulse counts once, at the edge that raises trim_valid. The trims must hold in its second
+  // cycle, and it must last exactly two cycles.
+  int pulse_cycles = 0;                     // cycles of the present trim_valid pulse so far
+  longint pulse_start;                      // edge that raised it
+  longint pulse_due;                        // last edge at which the sequencer may latch it
+  bit pulse_load;                           // an immediate load, not an update slot
+  int pulse_trims[2];
+
+  // SEQUENCER ON AXI_ACLK
+  // The chip's sequencer latches the trims at every rising edge of axi_aclk that finds trim_valid
+  // high. axi_aclk rises at the odd edges of clk, so the tick before an odd edge sees what it samples.
+  int seq_axi[2];                           // trims held by the sequencer on axi_aclk
+  int seq_latches;                          // its latches during the present pulse
+  longint seq_latch_edge;
+  int seq_slot_phase;                       // parity of the first bin's edge, -1 for a zero fill
+  int seq_pulses = 0;
+  int seq_updates = 0;                      // pulses latched exactly once, in time, with their trims
+  int seq_seen[2][2];                       // [0: slot by first bin, 1: load by rise][edge parity]
+
   function automatic void observe_trims(longint c);
     int obs[2];
     slot_t s;
@@ -140,6 +159,7 @@
     if (!rst_n) begin
       prev_trim[0] = obs[0];
       prev_trim[1] = obs[1];
+      pulse_cycles = 0;
       return;
     end
     if ($isunknown({trim_valid, trim_tx0, trim_tx1})) fail("trim outputs unknown");
@@ -152,16 +172,25 @@
       fail("immediate trim load not applied while the lane is stopped");
       load_q.pop_front();
     end
-    if (trim_valid === 1'b1) begin
+    if (trim_valid === 1'b1 && pulse_cycles == 0) begin
+      pulse_start = c;
+      pulse_due = c + 2;
+      pulse_load = 0;
+      seq_latches = 0;
+      pulse_trims[0] = obs[0];
+      pulse_trims[1] = obs[1];
       if (slot_q.size() != 0 && c >= slot_q[0].t_lo && c <= slot_q[0].t_hi) begin
         s = slot_q.pop_front();
         if (s.t_last >= 0) begin
           if (c - s.t_last > max_latency) max_latency = int'(c - s.t_last);
           if (c - s.t_last != TRIM_LATENCY)
             fail($sformatf("trim latency %0d for group %0d, expected %0d", c - s.t_last, s.grp, TRIM_LATENCY));
+          pulse_due = s.t_last + TRIM_LATENCY_BOUND;
         end
+        seq_slot_phase = (s.t_first >= 0) ? int'(s.t_first[0]) : -1;
         model_slot(s, c, obs[0], obs[1]);
       end else if (load_q.size() != 0 && c > load_q[0].t_cap && (m_state == ST_IDLE || m_state == ST_STOPPING)) begin
+        pulse_load = 1;
         model_idle_load(c, obs[0], obs[1]);
       end else begin
         fail($sformatf("unexpected trim_valid with trims %0d %0d", obs[0], obs[1]));
@@ -172,12 +201,53 @@
       end
       -> slot_ev;
     end else if (obs[0] != prev_trim[0] || obs[1] != prev_trim[1]) begin
-      fail($sformatf("trims changed without trim_valid: %0d %0d -> %0d %0d", prev_trim[0], prev_trim[1], obs[0], obs[1]));
+      if (trim_valid === 1'b1)
+        fail($sformatf("trims changed in cycle %0d of trim_valid: %0d %0d -> %0d %0d", pulse_cycles + 1,
+                       prev_trim[0], prev_trim[1], obs[0], obs[1]));
+      else
+        fail($sformatf("trims changed without trim_valid: %0d %0d -> %0d %0d", prev_trim[0], prev_trim[1], obs[0], obs[1]));
+    end
+    if (trim_valid === 1'b1) begin
+      pulse_cycles++;
+      if (c[0] == 1'b0) axi_sequencer_latch(c + 1, obs);
+    end else if (pulse_cycles != 0) begin
+      if (pulse_cycles != 2)
+        fail($sformatf("trim_valid high for %0d cycle(s) from edge %0d, expected 2", pulse_cycles, pulse_start));
+      axi_sequencer_check();
+      pulse_cycles = 0;
     end
     prev_trim[0] = obs[0];
     prev_trim[1] = obs[1];
   endfunction
 
+  function automatic void axi_sequencer_latch(longint at_edge, int obs[2]);
+    seq_latches++;
+    seq_latch_edge = at_edge;
+    seq_axi[0] = obs[0];
+    seq_axi[1] = obs[1];
+  endfunction
+
+  function automatic void axi_sequencer_check();
+    string what;
+    what = pulse_load ? "immediate load" : "update slot";
+    seq_pulses++;
+    if (seq_latches == 0) begin
+      fail($sformatf("sequencer on axi_aclk missed the %s at edge %0d (trims %0d %0d)", what, pulse_start,
+                     pulse_trims[0], pulse_trims[1]));
+    end else if (seq_latches > 1) begin
+      fail($sformatf("sequencer on axi_aclk latched the %s at edge %0d %0d times", what, pulse_start, seq_latches));
+    end else if (seq_latch_edge > pulse_due) begin
+      fail($sformatf("sequencer on axi_aclk latched the %s at edge %0d, after edge %0d", what, seq_latch_edge, pulse_due));
+    end else if (seq_axi[0] != pulse_trims[0] || seq_axi[1] != pulse_trims[1]) begin
+      fail($sformatf("sequencer on axi_aclk latched %0d %0d, the %s at edge %0d showed %0d %0d", seq_axi[0], seq_axi[1],
+                     what, pulse_start, pulse_trims[0], pulse_trims[1]));
+    end else begin
+      seq_updates++;
+    end
+    if (pulse_load) seq_seen[1][pulse_start[0]]++;
+    else if (seq_slot_phase >= 0) seq_seen[0][seq_slot_phase]++;
+  endfunction
+
   // CUBE STREAM
   function automatic void observe_cube_hold(longint c);
     if (!rst_n) begin
diff --git a/tb/glz_tb_model.svh b/tb/glz_tb_model.svh
index 8892cdf..6e2e6f3 100644
--- a/tb/glz_tb_model.svh
+++ b/tb/glz_tb_model.svh
@@ -20,6 +20,7 @@
 
   typedef struct {
     longint t_last;                         // at_edge that took the last bin, -1 for a zero fill
+    longint t_first;                        // at_edge that took the first bin, -1 for a zero fill
     longint t_lo;
     longint t_hi;
     longint p[2];
@@ -269,10 +270,12 @@
     s.grp = m_grp;
     if (m_fill) begin
       s.t_last = -1;
+      s.t_first = -1;
       s.t_lo = at_edge;
       s.t_hi = at_edge + 3000;
     end else begin
       s.t_last = at_edge;
+      s.t_first = m_grp_start;
       s.t_lo = at_edge + 1;
       s.t_hi = at_edge + TRIM_LATENCY_BOUND;
     end
@@ -400,7 +403,7 @@
     value = 0;
     mask = '1;
     case (addr[11:2])
-      10'd0: value = 32'h474C5A01;
+      10'd0: value = 32'h474C5A02;
       10'd1: value = r_ctrl;
       10'd2: value = r_config;
       10'd3: value = r_pmin;
diff --git a/tb/glz_tb_tests.svh b/tb/glz_tb_tests.svh
index 90c3855..20e663f 100644
--- a/tb/glz_tb_tests.svh
+++ b/tb/glz_tb_tests.svh
@@ -303,7 +303,7 @@
     // After a core reset shorter than three axi_aclk edges the readys may still be high for two
     // edges, so an access taken then can end with SLVERR. Repeat it once in that case.
     axi_read_raw(A_ID, 0, 0, chk);
-    if (chk.resp === OKAY && chk.data !== 32'h474C5A01) fail($sformatf("ID reads %h after a reset during an access", chk.data));
+    if (chk.resp === OKAY && chk.data !== 32'h474C5A02) fail($sformatf("ID reads %h after a reset during an access", chk.data));
     axi_read_raw(A_PMIN, 0, 0, chk);
     if (core && chk.resp === SLVERR && rst_last_low_edges < 3) begin
       wait_cycles(12);
@@ -1414,3 +1414,130 @@
     run_scene("scene_a");
     run_scene("scene_b");
   endtask
+
+  // SEQUENCER
+  // The sequencer samples trim_valid on axi_aclk, so every update must be latched exactly once
+  // whichever phase of axi_aclk the stream has. A gap of one cycle before a group moves its first
+  // bin to the other phase.
+  task automatic seq_group(int gap);
+    wait_stream();
+    do_gen(GEN_SCENE);
+    push_group();
+    fft_q[fft_q.size() - 1024].gap = 4'(gap);
+  endtask
+
+  // On an idle stream the first word is taken two edges after the push, plus the gap.
+  task automatic seq_group_at(int parity);
+    seq_group(int'((cyc + 2 + longint'(parity)) % 2));
+  endtask
+
+  task automatic seq_after_last_bin(int edges);
+    int target;
+    target = m_grp_done + 1;
+    while (m_grp_done < target) @(tick_ev);
+    while (cyc < last_end_edge + edges) @(tick_ev);
+  endtask
+
+  task automatic test_sequencer();
+    int reset_at[5] = '{-1, 10, 24, 25, 26};
+    axi_result_t res;
+    watchdog_cycles = 60000;
+    cube_force = 1;
+    sc_d[0] = deg(1.5);
+    sc_d[1] = deg(-1.0);
+
+    // UPDATE SLOTS, THE FIRST BIN ON EITHER PHASE
+    lane_setup(0, 1, 0, 256, 1);
+    for (int g = 0; g < 6; g++) seq_group(1);
+    wait_idle();
+
+    // HELD GROUPS: LOOP OFF, THEN LOW POWER
+    reg_write(A_CTRL, 32'h1);
+    for (int g = 0; g < 2; g++) seq_group(1);
+    wait_idle();
+    reg_write(A_CTRL, 32'h3);
+    reg_write(A_PMIN, 32'hFFFF_FFFF);
+    for (int g = 0; g < 2; g++) seq_group(1);
+    wait_idle();
+    reg_write(A_PMIN, 32'd256);
+
+    // TRIM LOADS TAKEN IN A SLOT
+    for (int g = 0; g < 2; g++) begin
+      seq_group(1);
+      wait_model(1, 10);
+      reg_write(A_TRIM, {4'b0, 12'(3000 + 7 * g), 4'b0, 12'(200 + 5 * g)});
+    end
+    wait_idle();
+
+    // TRIM WRITES LANDING FROM BEFORE THE SLOT TO AFTER THE PULSE
+    // A write too late for a slot waits for the next one, and the trims hold in both cycles. A
+    // load still pending is taken by a group of its own first, so no write replaces another.
+    for (int k = 0; k < 8; k++) begin
+      if (load_q.size() != 0) begin
+        seq_group(1);
+        while (load_q.size() != 0) @(tick_ev);
+      end
+      seq_group(1);
+      seq_after_last_bin(15 + k);
+      axi_write_raw(A_TRIM, {4'b0, 12'(500 + k), 4'b0, 12'(3500 - k)}, 4'hF, 0, 0, 0, res);
+      if (res.resp !== OKAY) fail("TRIM write not OKAY");
+    end
+    seq_group(1);
+    wait_idle();
+
+    // IMMEDIATE LOADS, THE LANE STOPPED
+    reg_write(A_CTRL, 32'h0);
+    wait_idle();
+    wait_cycles(20);
+    for (int i = 0; i < 6; i++) begin
+      reg_write(A_TRIM, {4'b0, 12'(rng_range(0, 4095)), 4'b0, 12'(rng_range(0, 4095))});
+      wait_cycles(i % 3);
+    end
+    wait_cycles(20);
+
+    // IMMEDIATE LOADS AT THE END OF A DISABLE
+    // A disable in chirp 0 completes when the previous group's drain has finished, so the load
+    // written before it is applied at a time that follows the stream.
+    for (int k = 0; k < 4; k++) begin
+      lane_setup(0, 1, 0, 256, 1);
+      seq_group_at(k % 2);
+      seq_group(0);
+      seq_after_last_bin(60);
+      reg_write(A_TRIM, {4'b0, 12'(1000 + 9 * k), 4'b0, 12'(2000 + 3 * k)});
+      reg_write(A_CTRL, 32'h2);
+      wait_idle();
+      wait_cycles(10);
+    end
+
+    // CORE RESETS IN A GROUP, BEFORE THE PULSE, IN EACH OF ITS CYCLES AND AFTER IT
+    // The reset is asserted a quarter period after the edge reset_at[k] edges after the last bin.
+    for (int k = 0; k < 5; k++) begin
+      lane_setup(0, 1, 0, 256, 1);
+      seq_group_at(k % 2);
+      if (reset_at[k] < 0) wait_model(2, 100);
+      else seq_after_last_bin(reset_at[k] - 1);
+      fft_q.delete();
+      core_reset(3);
+      wait_cycles(8);
+    end
+
+    // AXI RESET DURING A PULSE, THEN TWO GROUPS ON EACH PHASE
+    lane_setup(0, 1, 0, 256, 1);
+    seq_group_at(0);
+    seq_after_last_bin(24);
+    axi_reset(2);
+    for (int g = 0; g < 4; g++) seq_group(1);
+    wait_idle();
+
+    // BOTH PHASES SEEN
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int p = 0; p < 2; p++) begin
+        if (seq_seen[kind][p] < 2) begin
+          fail($sformatf("only %0d %s %s", seq_seen[kind][p], kind ? "immediate loads rising at an" : "groups with the first bin at an",
+                         p ? "odd edge" : "even edge"));
+        end
+      end
+    end
+    $display("SEQUENCER %s: %0d of %0d updates latched exactly once on axi_aclk; slots with the first bin at even/odd edges %0d/%0d, immediate loads rising at even/odd edges %0d/%0d",
+             (errors == 0) ? "PASS" : "FAIL", seq_updates, seq_pulses, seq_seen[0][0], seq_seen[0][1], seq_seen[1][0], seq_seen[1][1]);
+  endtask
