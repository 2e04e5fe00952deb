# =============================================================================
# rs9_bench.patch : model and SAM swap wedges for the held search
# =============================================================================

--- a/tb/rfe_model.sv
+++ b/tb/rfe_model.sv
@@ -319,6 +319,7 @@
     logic        access_issue;
     logic        lms_enable;
     logic        loop_enable;
+    logic        servo_in_use;
     logic        sam_odd;
     logic        sam_even;
     logic [15:0] address;
@@ -547,8 +548,10 @@
       // Port strobes are not held, so they are masked with the hold instead.
       det_valid <= !hold;
 
-      sam_odd  = {data_bits[13:0], detector[0] >= 0, detector[1] >= 0} == sam_pattern;
-      sam_even = {data_bits[14:0], detector[0] >= 0} == sam_pattern;
+      // The search is held while the context in use is not a servo context.
+      servo_in_use = context_in_use && entry_in_use[7];
+      sam_odd  = servo_in_use && {data_bits[13:0], detector[0] >= 0, detector[1] >= 0} == sam_pattern;
+      sam_even = servo_in_use && {data_bits[14:0], detector[0] >= 0} == sam_pattern;
       fmt_sam_found   <= !hold && servo_gate && servo_state == SERVO_SEARCH && (sam_odd || sam_even);
       fmt_servo_valid <= !hold && servo_gate && servo_state == SERVO_OUTPUT && servo_count == 3;
 
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -2583,6 +2583,185 @@
   endtask
 
   // ===========================================================================
+  // Test: SAM search across a wedge swap
+  // ===========================================================================
+  localparam logic [15:0] SWAP_PATTERN = 16'h6D28;
+
+  // D1 edge of a channel symbol, less the pair's drive edge, by the parity
+  // of the symbol index
+  longint symbol_latency [2];
+
+  function automatic longint symbol_edge(longint index);
+    longint driven;
+    driven = channel.sample_index / 2 - 1;
+    return pair_cycle[driven % 4096] + index / 2 - driven + symbol_latency[index % 2];
+  endfunction
+
+  // first symbol of the next field, padded to an even index
+  function automatic longint field_start();
+    if (channel.drawn() % 2 != 0) channel.push_field(0, 0);
+    return channel.drawn();
+  endfunction
+
+  task automatic push_marks(int amplitude, int preamble, logic [15:0] marks [$]);
+    for (int i = 0; i < preamble; i++)
+      channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
+    foreach (marks[k])
+      for (int i = 15; i >= 0; i--)
+        channel.push_field(marks[k][i] ? amplitude : -amplitude, marks[k][i] ? amplitude : -amplitude);
+  endtask
+
+  task automatic push_track_and_bursts(int amplitude, int track, int burst_a [4], int burst_b [4], int tail);
+    int code;
+    code = gray(track);
+    for (int i = 15; i >= 0; i--) begin
+      int first;
+      first = code[i] ? amplitude : -amplitude;
+      channel.push_field(first, first);
+      channel.push_field(-first, -first);
+    end
+    for (int burst = 0; burst < 4; burst++)
+      for (int i = 0; i < 16; i++)
+        channel.push_field(i % 2 ? -burst_a[burst] : burst_a[burst], i % 2 ? -burst_b[burst] : burst_b[burst]);
+    channel.push_field(tail, tail);
+    for (int i = 0; i < 8; i++) channel.push_field(0, 0);
+  endtask
+
+  // Edges from the gate change to the first mark strobe, or -1, and the
+  // strobe count, over the given number of edges
+  task automatic watch_marks(longint gate, int edges, output longint first, output int count);
+    int marks;
+    marks = sam_strobes;
+    first = -1;
+    while (core_edge < gate + edges) begin
+      @(negedge clk_core);
+      if (dut_sam_found === 1'b1 && first < 0) first = core_edge - gate;
+    end
+    count = sam_strobes - marks;
+  endtask
+
+  // Wedge whose last mark ends at the D1 pair taken by edge "offset" after
+  // the edge that registers the gate. The field is pushed first and the gate
+  // is raised when the field's timing is known.
+  task automatic swap_wedge(int band, int preamble, logic [15:0] marks [$], int offset, bit result, int track,
+                            output longint gate, output longint mark_start);
+    int     burst_a [4] = '{26, 19, 30, 22};
+    int     burst_b [4] = '{21, 28, 18, 29};
+    longint first;
+    longint last;
+    while (channel.field_left() > 0) @(negedge clk_core);
+    first = field_start();
+    push_marks(28, preamble, marks);
+    if (result) push_track_and_bursts(28, track, burst_a, burst_b, 9);
+    last = first + preamble + 16 * marks.size() - 1;
+    gate = symbol_edge(last) - offset;
+    mark_start = symbol_edge(last - 15) - gate;
+    check(core_edge < gate - 1, $sformatf("sam_swap: gate edge %0d already passed at edge %0d", gate, core_edge));
+    while (core_edge < gate - 1) @(negedge clk_core);
+    fmt_servo_gate = 1;
+    fmt_read_gate = 0;
+    fmt_band = 7'(band);
+  endtask
+
+  task automatic test_sam_swap();
+    context_t    words;
+    int          coefficient [TAPS];
+    int          burst_a [4] = '{26, 19, 30, 22};
+    int          burst_b [4] = '{21, 28, 18, 29};
+    int          pes;
+    longint      gate;
+    longint      mark_start;
+    longint      found;
+    int          count;
+    logic [15:0] marks [$];
+
+    // data and servo entries of band 6 with the old pattern, servo entry of
+    // band 7 with the new one
+    quiet_channel();
+    channel.offset[0] = 12.0;
+    main_taps(coefficient, 64, 64);
+    words = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 0), reader_word(512, 12, 64, 0, 40, 0),
+                         servo_word(20, -12, 50, -30, 1000, SAM_PATTERN));
+    context_write(6, words);
+    context_write(134, words);
+    words[SERVO] = servo_word(20, -12, 50, -30, 1000, SWAP_PATTERN);
+    context_write(135, words);
+    register_write(EQ_CTRL, 32'h00201000);
+    register_write(LOOP_CTRL, 32'h000011FF);
+    gates(0, 0, 6);
+    register_write(CTRL, 1);
+    core_wait(30);
+    pes = expected_pes(burst_a, burst_b, 28, 9, 0, 20, -12, 50, -30, 1000);
+
+    // symbol latency from two ordinary wedges, one mark ending on each parity
+    for (int parity = 0; parity < 2; parity++) begin
+      longint first;
+      longint pushed;
+      switch_to(1, 0, 6);
+      while (channel.field_left() > 0) @(negedge clk_core);
+      first = field_start();
+      push_servo_field(28, 20 + parity, 16'h2345, burst_a, burst_b, 9);
+      pushed = core_edge;
+      watch_marks(pushed, 150, found, count);
+      check(count == 1, $sformatf("sam_swap: %0d mark strobes in the timing wedge, expected 1", count));
+      symbol_latency[(first + 35 + parity) % 2] = pushed + found - symbol_edge(first + 35 + parity)
+                                                  + symbol_latency[(first + 35 + parity) % 2];
+      check(dut_track_id === 16'h2345, $sformatf("sam_swap: timing wedge track ID %h, expected 2345", dut_track_id));
+      switch_to(0, 0, 6);
+    end
+    $display("sam_swap: D1 edge of a symbol %0d and %0d edges after its pair is driven",
+             symbol_latency[0], symbol_latency[1]);
+
+    // old pattern right after the gate change, new mark straight after it
+    // The old mark ends at pair 2 to 4 after the edge that registers the
+    // gate, which a search from edge 2 with the old pattern finds, and the
+    // new one starts at pair 2 to 5 and ends at pair 10 to 12.
+    for (int step = 0; step < 6; step++) begin
+      int ending;
+      ending = 10 + step / 2;
+      switch_to(1, 0, 6);
+      switch_to(0, 0, 6);
+      marks.delete();
+      marks.push_back(SAM_PATTERN);
+      marks.push_back(SWAP_PATTERN);
+      swap_wedge(7, 20 + step % 2, marks, ending, 1, 16'h4100 + step, gate, mark_start);
+      check(mark_start <= 5, $sformatf("sam_swap: new mark starts at pair %0d after the gate", mark_start));
+      watch_marks(gate, 150, found, count);
+      check(found == ending && count == 1,
+            $sformatf("sam_swap: gate registered at core edge %0d, %0d strobes, first %0d edges after it, %0s %0d",
+                      gate, count, found, "expected one at the mark's end,", ending));
+      check(dut_track_id === 16'h4100 + step && dut_pes === 16'(pes),
+            $sformatf("sam_swap: gate registered at core edge %0d: track ID %h and PES %0d, expected %h and %0d",
+                      gate, dut_track_id, $signed(dut_pes), 16'h4100 + step, pes));
+      gates(0, 0, 6);
+      wait_load("sam_swap: back to data");
+    end
+
+    // first edge of the search
+    // A mark that ends at pair 6 is not searched for, even with the pattern
+    // of the context in use before, and one that ends at pair 7 is found.
+    for (int step = 0; step < 4; step++) begin
+      bit early;
+      early = step < 2;
+      switch_to(1, 0, 6);
+      switch_to(0, 0, 6);
+      marks.delete();
+      marks.push_back(early ? SAM_PATTERN : SWAP_PATTERN);
+      swap_wedge(early ? 6 : 7, 20 + step % 2, marks, early ? 6 : 7, 1, 16'h4200 + step, gate, mark_start);
+      watch_marks(gate, 150, found, count);
+      if (early)
+        check(count == 0, $sformatf("sam_swap: gate registered at core edge %0d, mark ending at pair 6 %0s %0d",
+                                    gate, "found, strobe at edge", found));
+      else
+        check(found == 7 && count == 1,
+              $sformatf("sam_swap: gate registered at core edge %0d, %0d strobes, first %0d edges after it, %0s",
+                        gate, count, found, "expected one at edge 7"));
+      gates(0, 0, 6);
+      wait_load("sam_swap: back to data");
+    end
+  endtask
+
+  // ===========================================================================
   // Test: alignment delay
   // ===========================================================================
   logic [6:0] sample_history [2][8192];
@@ -2878,6 +3057,8 @@
       for (int i = 0; i < 8192; i++) sample_history[reader][i] = 0;
     end
     for (int i = 0; i < 4096; i++) pair_cycle[i] = 0;
+    symbol_latency[0] = 0;
+    symbol_latency[1] = 0;
     for (int macro = 0; macro < MACROS; macro++)
       for (int entry = 0; entry < 256; entry++) shadow[macro][entry] = 0;
     channel = new();
@@ -2934,7 +3115,8 @@
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
-      "servo":      test_servo();
+      "servo":      begin test_servo(); test_sam_swap(); end
+      "sam_swap":   test_sam_swap();
       "delay":      test_delay();
       default:      check(0, $sformatf("unknown test %s", test_name));
     endcase
