# =============================================================================
# rs6_bench.patch : bench and model for the core reset that waits
# =============================================================================

--- a/tb/rfe_model.sv
+++ b/tb/rfe_model.sv
@@ -173,6 +173,7 @@
   logic request_sync_1, request_sync_2;
   logic acknowledge_sync_1, acknowledge_sync_2;
   logic core_flag_1, core_flag_2;
+  logic core_flag_seen;
   logic core_reset;
 
   // handshake, core side
@@ -346,8 +347,11 @@
     logic [63:0] word;
     logic [63:0] gathered [TAP_MACROS];
 
+    // The second stage enters reset only once the ring side's flag has been
+    // sampled here too, and leaves it on the pin alone.
     core_sync_1    <= rst_core_n;
-    core_sync_2    <= core_sync_1;
+    core_flag_seen <= core_flag_2;
+    core_sync_2    <= core_sync_1 || !core_flag_seen;
     request_sync_1 <= request;
     request_sync_2 <= request_sync_1;
 
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -352,6 +352,8 @@
   int     high_count;
   int     low_count;
   bit     reset_acted;
+  logic   core_flag_first;
+  logic   core_flag;
 
   function automatic void check(bit condition, string text);
     checks++;
@@ -2471,6 +2473,266 @@
   endtask
 
   // ===========================================================================
+  // Test: requests meeting the core reset
+  // ===========================================================================
+  // The design's core reset is seen at its outputs. It acts at the first of
+  // two cycles in which every core output is zero, one edge after it became
+  // active, and it is inactive from E2. A single quiet cycle can be a hold.
+  bit      meet_watch;
+  bit      quiet_before;
+  bit      design_in_reset;
+  realtime design_reset_from;
+  realtime design_reset_until;
+  int      meet_taken_in_reset;
+
+  always @(negedge clk_core) begin
+    bit quiet;
+    quiet = dut_det_valid === 1'b0 && dut_det_data === 0 && dut_gain_a === 0 && dut_gain_b === 0 &&
+            dut_offset_a === 0 && dut_offset_b === 0 && dut_pes === 0 && dut_track_id === 0 &&
+            dut_servo_valid === 0 && dut_sam_found === 0;
+    if (quiet && quiet_before && !design_in_reset) begin
+      design_in_reset = 1;
+      design_reset_from = $realtime - 5.0 * core_half;
+      design_reset_until = 1.0e9;
+    end else if (!quiet) begin
+      design_in_reset = 0;
+    end
+    if (high_count == 2 && design_reset_until > $realtime) design_reset_until = $realtime - core_half;
+    quiet_before = quiet;
+  end
+
+  // A core request answered TAKEN at a clk_ring edge inside that interval
+  always @(negedge clk_ring) begin
+    logic [1:0]  command;
+    logic [15:0] address;
+    if (meet_watch && dut_ring_valid === 1'b1 && dut_ring_header === 1'b1 && dut_ring_data[29:24] === 6'd63 &&
+        dut_ring_data[23] === 1'b1) begin
+      command = dut_ring_data[31:30];
+      address = dut_ring_data[15:0];
+      if (command != COMMAND_FETCH && crosses(command, address) && ring_rise_time > design_reset_from &&
+          ring_rise_time < design_reset_until) begin
+        meet_taken_in_reset++;
+        check(0, $sformatf("%0s of %h taken at the clk_ring edge at %0.3f ns, core reset active from %0.3f ns",
+                           command == COMMAND_READ ? "read" : "write", address, ring_rise_time, design_reset_from));
+      end
+    end
+  end
+
+  int meet_taken_early;
+  int meet_busy_in_drop;
+  int meet_done_lost;
+  bit meet_refused_at_clear [20];
+  bit meet_taken_after_clear [20];
+  bit meet_refused_at_set [20];
+  bit meet_taken_at_set [20];
+
+  // One core reset of exactly the minimum length, alone or with the ring
+  // reset, that falls phase ns after ring edge 0. Requests arrive at every
+  // other edge from edge lead to edge 4, so they meet the fall, the flag's
+  // setting at edge 2 and its first use at edge 3. The pins rise between
+  // edges 5 and 6, the flag clears at edge 7, and edge 8 is the first at
+  // which a core request is taken again. Simulation resolves every first
+  // sample at once, so the flag's edges are exact.
+  task automatic meet_trial(int trial, int step, int lead, bit both, bit read_first, bit probe_clear);
+    logic [15:0] target;
+    logic [31:0] old;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] word;
+    logic [31:0] node;
+    logic [3:0]  answer;
+    logic [3:0]  last;
+    logic [1:0]  command [12];
+    bit          scheduled [12];
+    int          id [12];
+    logic [3:0]  status [12];
+    realtime     phase;
+    bit          finished;
+    bit          write_taken;
+    bit          busy_late;
+    string       what;
+
+    target = word_address(SERVO, 240, 1);
+    old = shadow[SERVO][240][63:32];
+    value = 32'hA5000000 | 32'(trial);
+    phase = 0.25 * step + 0.002;
+    what = $sformatf("%0s falling %0.3f ns after edge 0, first request at edge %0d", both ? "both resets" : "core reset",
+                     phase, lead);
+    check(!design_in_reset, $sformatf("%s: core outputs still at reset values before the reset", what));
+
+    // requests by edge, index edge + 1
+    for (int n = 0; n < 12; n++) begin
+      scheduled[n] = 0;
+      command[n] = COMMAND_FETCH;
+      id[n] = 0;
+      status[n] = NONE;
+    end
+    for (int k = lead; k <= 4; k += 2) begin
+      scheduled[k + 1] = 1;
+      if (k == lead) command[k + 1] = read_first ? COMMAND_READ : COMMAND_WRITE;
+      else if (k == lead + 2 && !read_first) command[k + 1] = COMMAND_READ;
+    end
+    if (probe_clear) begin
+      scheduled[8] = 1;
+      command[8] = COMMAND_READ;
+      scheduled[10] = 1;
+      command[10] = COMMAND_READ;
+    end else begin
+      scheduled[7] = 1;
+      scheduled[9] = 1;
+      command[9] = COMMAND_READ;
+      scheduled[11] = 1;
+      command[11] = COMMAND_READ;
+    end
+
+    // A request queued at edge k - 1 is sampled at edge k.
+    @(posedge clk_ring);
+    for (int k = -1; k <= 10; k++) begin
+      if (k > -1) @(posedge clk_ring);
+      if (scheduled[k + 1]) begin
+        id[k + 1] = ring.allocate();
+        ring.queue_request(command[k + 1], dut_hop, target, value, id[k + 1]);
+      end
+      if (k == 1) begin
+        #(phase);
+        rst_core_n = 0;
+        if (both) rst_ring_n = 0;
+      end
+      if (k == 6) begin
+        #(phase);
+        rst_core_n = 1;
+        if (both) rst_ring_n = 1;
+      end
+    end
+    do begin
+      @(posedge clk_ring);
+      finished = 1;
+      for (int n = 0; n < 12; n++) if (scheduled[n] && !ring.done[id[n]]) finished = 0;
+    end while (!finished);
+    for (int n = 0; n < 12; n++) if (scheduled[n]) status[n] = ring.status[id[n]];
+
+    // answers by edge
+    for (int k = -1; k <= 10; k++) begin
+      bit core;
+      if (!scheduled[k + 1]) continue;
+      core = command[k + 1] != COMMAND_FETCH;
+      answer = status[k + 1];
+      if (k == lead && k <= 2)
+        check(answer === TAKEN, $sformatf("%s: first request answered %b, expected TAKEN", what, answer));
+      if (k >= 3 && k <= 7 && both)
+        check(answer === NONE, $sformatf("%s: answered %b at edge %0d in the ring reset", what, answer, k));
+      if (k >= 3 && k <= 7 && !both && core)
+        check(answer === ERROR, $sformatf("%s: core request answered %b at edge %0d with the flag set", what, answer, k));
+      if (k >= 8 && core)
+        check(answer !== ERROR && answer !== NONE,
+              $sformatf("%s: core request answered %b at edge %0d after the flag cleared", what, answer, k));
+      if (k >= 1 && k <= 2 && core && answer === TAKEN) meet_taken_early++;
+    end
+    if (!both && lead == 2) meet_taken_at_set[step] = status[lead + 1] === TAKEN;
+    if (!both && lead == 3) meet_refused_at_set[step] = status[lead + 1] === ERROR;
+    if (!both && probe_clear) meet_refused_at_clear[step] = status[8] === ERROR;
+    if (!both && !probe_clear) begin
+      meet_taken_after_clear[step] = status[9] === TAKEN;
+      check(status[9] === TAKEN, $sformatf("%s: first core request after the reset answered %b, expected TAKEN",
+                                           what, status[9]));
+    end
+    if (both && !probe_clear)
+      check(status[9] === TAKEN || (status[9] === BUSY && status[11] === TAKEN),
+            $sformatf("%s: requests after the resets answered %b and %b", what, status[9], status[11]));
+
+    // result still held, then the word and NODE
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      ring.transact(COMMAND_FETCH, dut_hop, target, 0, answer, data);
+      if (answer !== BUSY) break;
+    end
+    check(answer === ERROR || answer === (TAKEN | READY), $sformatf("%s: last fetch answered %b", what, answer));
+    register_read(target, word);
+    register_read(NODE, node);
+    check(node[1] === 1'b0, $sformatf("%s: core-reset flag still set", what));
+    if (answer === (TAKEN | READY))
+      check(data === word || data === old, $sformatf("%s: fetched %h, word %h, before %h", what, data, word, old));
+
+    // The read fails if its first fetch that is not BUSY is ERROR, and a
+    // BUSY after edge 3 then came while it waited in drop.
+    if (read_first && !both && status[lead + 1] === TAKEN) begin
+      last = answer;
+      busy_late = 0;
+      for (int k = lead + 1; k <= 10; k++) begin
+        if (!scheduled[k + 1] || command[k + 1] != COMMAND_FETCH) continue;
+        if (status[k + 1] !== BUSY) begin
+          last = status[k + 1];
+          break;
+        end
+        if (k >= 4) busy_late = 1;
+      end
+      if (last === ERROR && busy_late) meet_busy_in_drop++;
+    end
+
+    // write outcome
+    write_taken = !read_first && status[lead + 1] === TAKEN;
+    if (write_taken) begin
+      check(word === value || word === old, $sformatf("%s: word %h, neither %h nor %h", what, word, value, old));
+      if (!both) check(word === value || node[0] === 1'b1, $sformatf("%s: write lost without WRITE_LOST", what));
+      if (word === value && node[0] === 1'b1) meet_done_lost++;
+    end else begin
+      check(word === old, $sformatf("%s: word %h changed from %h", what, word, old));
+      if (!both) check(node[0] === 1'b0, $sformatf("%s: WRITE_LOST without a taken write", what));
+    end
+    shadow[SERVO][240][63:32] = word;
+    if (node[0] === 1'b1) register_write(NODE, 1);
+  endtask
+
+  task automatic test_reset_meet();
+    realtime earliest;
+    realtime latest;
+    int      trial;
+    int      measured;
+
+    word_write(SERVO, 240, 64'h0240_0F0F_F0F0_0240);
+    meet_taken_early = 0;
+    meet_busy_in_drop = 0;
+    meet_done_lost = 0;
+    for (int step = 0; step < 20; step++) begin
+      meet_refused_at_clear[step] = 0;
+      meet_taken_after_clear[step] = 0;
+      meet_refused_at_set[step] = 0;
+      meet_taken_at_set[step] = 0;
+    end
+    meet_watch = 1;
+    trial = 0;
+    for (int step = 0; step < 20; step++)
+      for (int lead = -1; lead <= 3; lead++)
+        for (int both = 0; both < 2; both++) begin
+          meet_trial(trial, step, lead, both, (lead + 1 + step) % 2 == 0, (lead + 1) % 2 == 1);
+          trial++;
+        end
+    meet_watch = 0;
+
+    // flag edges over the phases: set at edge 2, cleared at edge 7
+    measured = 0;
+    earliest = 100.0;
+    latest = 0.0;
+    for (int step = 0; step < 20; step++)
+      if (meet_taken_at_set[step] && meet_refused_at_set[step] && meet_refused_at_clear[step] &&
+          meet_taken_after_clear[step]) begin
+        measured++;
+        if (10.0 - 0.25 * step - 0.002 < earliest) earliest = 10.0 - 0.25 * step - 0.002;
+        if (10.0 - 0.25 * step - 0.002 > latest) latest = 10.0 - 0.25 * step - 0.002;
+      end
+    $display("reset_meet: %0d trials, %0d core requests taken after the fall, %0d with the core reset active",
+             trial, meet_taken_early, meet_taken_in_reset);
+    $display("reset_meet: %0d failed reads fetched BUSY in drop, %0d failed writes done in the macro",
+             meet_busy_in_drop, meet_done_lost);
+    $display("reset_meet: flag set and cleared %0.3f to %0.3f ns after each pin edge, %0d of 20 phases",
+             earliest, latest, measured);
+    check(measured == 20, "flag edges not seen at every phase");
+    check(earliest >= 5.0 && latest <= 15.6, "flag outside 5 to 15.6 ns of the pin");
+    check(meet_taken_early > 0, "no core request taken between the fall and the flag");
+    check(meet_busy_in_drop > 0, "no fetch of a failing read while it waited in drop");
+    check(meet_done_lost > 0, "no failed write that was done");
+  endtask
+
+  // ===========================================================================
   // Test: servo demodulator
   // ===========================================================================
   task automatic test_servo();
@@ -2897,6 +3159,16 @@
   endtask
 
   // ===========================================================================
+  // Core-reset flag
+  // ===========================================================================
+  // The core reset waits for the ring side's flag, two clk_ring samples of
+  // rst_core_n, so the core edges below count from the flag, not the pin.
+  always @(posedge clk_ring) begin
+    core_flag = core_flag_first;
+    core_flag_first = !rst_core_n;
+  end
+
+  // ===========================================================================
   // Rising-edge bookkeeping, in one block so that its order is fixed
   // ===========================================================================
   always @(posedge clk_core) begin
@@ -2907,7 +3179,7 @@
       low_count = 0;
     end else begin
       high_count = 0;
-      if (low_count < 1000000) low_count++;
+      if (core_flag && low_count < 1000000) low_count++;
       if (low_count >= 3) reset_acted = 1;
     end
 
@@ -2980,6 +3252,14 @@
     high_count = 0;
     low_count = 0;
     reset_acted = 0;
+    core_flag_first = 0;
+    core_flag = 0;
+    meet_watch = 0;
+    quiet_before = 0;
+    design_in_reset = 0;
+    design_reset_from = 0;
+    design_reset_until = 0;
+    meet_taken_in_reset = 0;
     last_invalid = -1;
     shortest_hold_interval = 1000000;
     hold_intervals = 0;
@@ -3073,6 +3353,7 @@
       "hold":       watchdog_ns = 40000.0;
       "ring":       watchdog_ns = 60000.0;
       "reset_core": watchdog_ns = 80000.0;
+      "reset_meet": watchdog_ns = 80000.0;
       "switch":     watchdog_ns = 60000.0;
       default:      watchdog_ns = 40000.0;
     endcase
@@ -3103,7 +3384,7 @@
 
   initial begin
     #1;
-    power_up(test_name == "reset_both" ? RESET_MINIMUM : 40.0);
+    power_up(test_name == "reset_both" || test_name == "reset_meet" ? RESET_MINIMUM : 40.0);
     case (test_name)
       "workload":   test_workload();
       "impulse":    test_impulse();
@@ -3115,6 +3396,12 @@
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
+      // The bench may have twelve runs at most, so this run also makes the
+      // test of both resets, which needs the same random start.
+      "reset_meet": begin
+        test_reset_meet();
+        test_reset_both();
+      end
       "servo":      begin test_servo(); test_sam_swap(); end
       "sam_swap":   test_sam_swap();
       "delay":      test_delay();
--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
       "+test=ring",
       "+test=reset_core",
       "+test=reset_ring",
-      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=reset_meet +verilator+rand+reset+2 +verilator+seed+7",
       "+test=servo",
       "+test=delay"
     ]
