# =============================================================================
# dv_bench.patch : switch holds, tap word 6, staging, reads across write-back
# =============================================================================

--- a/tb/rfe_model.sv
+++ b/tb/rfe_model.sv
@@ -302,7 +302,17 @@
   logic        write_lost;
   logic        fill_pending;
 
-  assign core_reset = !core_sync_2;
+  // The bench reads these flags and not the state names, because the
+  // simulator faults on a hierarchical reference to an enum item of an
+  // instance whose parameter differs from its default.
+  logic        ring_idle;
+  logic        ring_write_data;
+  logic        ring_read_done;
+
+  assign core_reset      = !core_sync_2;
+  assign ring_idle       = ring_state == RING_IDLE;
+  assign ring_write_data = ring_state == RING_WRITE_DATA;
+  assign ring_read_done  = ring_state == RING_READ_DONE;
 
   // NCO and interpolators use the integer parts
   always_comb begin
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -855,9 +855,9 @@
     if (model.request === 1'b1) return 3;
     command = ring_in_data[31:30];
     address = ring_in_data[15:0];
-    if (model.ring_state == model.RING_WRITE_DATA && crosses(COMMAND_WRITE, model.request_address))
+    if (model.ring_write_data === 1'b1 && crosses(COMMAND_WRITE, model.request_address))
       request_rise = ring_rise_time + 2.0 * RING_HALF;
-    else if (model.ring_state == model.RING_IDLE && ring_fall_time > ring_rise_time && ring_in_valid === 1'b1 &&
+    else if (model.ring_idle === 1'b1 && ring_fall_time > ring_rise_time && ring_in_valid === 1'b1 &&
              ring_in_header === 1'b1 && ring_in_data[29:24] === 6'd0 && crosses(command, address))
       request_rise = ring_rise_time + (command == COMMAND_WRITE ? 4.0 : 2.0) * RING_HALF;
     else
@@ -1530,6 +1530,119 @@
     check(hold_intervals >= 100, "fewer than 100 hold intervals");
     check(shortest_hold_interval >= 50, "holds closer than 50 cycles");
     check(sam_after_hold > 0 && servo_after_hold > 0, "no strobe met a hold");
+
+    held_switches();
+  endtask
+
+  // ===========================================================================
+  // Test: a hold at each edge of a context switch
+  // ===========================================================================
+  // Edge of the first hold from now on, 1 being the next edge, with F taking
+  // next_frequency at edge change_edge
+  function automatic int first_held_edge(int next_frequency, int change_edge);
+    int phase;
+    bit held;
+    int frequency;
+    phase = int'(model_nco);
+    held = model_hold === 1'b1;
+    frequency = int'(model_freq);
+    for (int j = 1; j <= 200; j++) begin
+      if (held) return j;
+      held = phase + frequency > 65535;
+      phase = (phase + frequency) % 65536;
+      if (j == change_edge) frequency = next_frequency;
+    end
+    return -1;
+  endfunction
+
+  // Gate change timed so that switch edge held, counted from the edge that
+  // registers the gate, ends a hold cycle. The gate is driven at a falling
+  // edge, so edge 0 is the next rising edge and the load at edge 6 changes F
+  // from the seventh.
+  task automatic held_switch(bit servo, int band, int held, int next_frequency, int level);
+    longint start;
+    int     seen;
+    int     loaded;
+    int     mismatches_before;
+    for (int i = 0; i < 200; i++) begin
+      @(negedge clk_core);
+      if (first_held_edge(next_frequency, 7) == held + 1) break;
+    end
+    fmt_servo_gate = servo;
+    fmt_read_gate = !servo;
+    fmt_band = 7'(band);
+    start = core_edge + 1;
+    mismatches_before = mismatches;
+    seen = -1;
+    loaded = -1;
+    for (int i = 0; i < level; i++) begin
+      @(negedge clk_core);
+      if (model_hold === 1'b1 && seen < 0) seen = int'(core_edge + 1 - start);
+      if (model_context_load === 1'b1 && loaded < 0) loaded = int'(core_edge - start);
+    end
+    check(seen == held, $sformatf("switch to kind %0d registered at core edge %0d: hold at switch edge %0d, %0s %0d",
+                                  servo, start, seen, "expected", held));
+    check(loaded == 6, $sformatf("switch to kind %0d with a hold at edge %0d: context loaded at edge %0d, %0s",
+                                 servo, held, loaded, "expected 6 and within the bound of 8"));
+    check(int'(model_freq) == next_frequency, $sformatf("switch to kind %0d with a hold at edge %0d: F %0d, %0s %0d",
+                                                        servo, held, model_freq, "expected", next_frequency));
+    check(mismatches == mismatches_before,
+          $sformatf("switch to kind %0d with a hold at edge %0d: %0d port mismatches", servo, held,
+                    mismatches - mismatches_before));
+    held_edges[servo][held]++;
+  endtask
+
+  // The data context has F at its limit and the servo context a lower F, so
+  // holds come every 50 or 51 cycles and a lost F load moves them. The taps,
+  // phases and codes differ between the two kinds. A slicer threshold above
+  // every sample keeps the timing error at zero, so F stays as loaded, while
+  // LMS adapts the data taps.
+  int held_edges [2][10];
+
+  task automatic held_switches();
+    context_t    words [2];
+    int          coefficient [TAPS];
+    logic [63:0] expected [TAP_MACROS];
+
+    channel_taps(coefficient);
+    words[0] = make_context(coefficient, reader_word(0, 0, 40, -20, 36, 2047), reader_word(0, 16, 52, -34, 36, 0),
+                            servo_word(20, 12, 40, -24, 0, SAM_PATTERN));
+    main_taps(coefficient, 64, 64);
+    words[1] = make_context(coefficient, reader_word(512, 0, 200, 30, 36, 1290),
+                            reader_word(-512, 16, 180, 22, 36, 0), servo_word(20, 12, 40, -24, 0, SAM_PATTERN));
+    context_write(8, words[0]);
+    context_write(136, words[1]);
+    for (int kind = 0; kind < 2; kind++) begin
+      bound_gain[kind][0]   = words[kind][READER_A][34:27];
+      bound_gain[kind][1]   = words[kind][READER_B][34:27];
+      bound_offset[kind][0] = words[kind][READER_A][42:35];
+      bound_offset[kind][1] = words[kind][READER_B][42:35];
+    end
+    register_write(EQ_CTRL, 32'h00207F02);
+    register_write(LOOP_CTRL, 32'h000011FF);
+    channel.step = 1.0 - 1310.0 / 65536.0;
+    channel.random_data = 1;
+    channel.noise = 2.0;
+    channel.amplitude = 24.0;
+    reload(1, 8);
+    core_wait(20);
+
+    bound_check = 1;
+    for (int held = 1; held <= 9; held++) begin
+      held_switch(1, 8, held, 1290, 40);
+      taps_from_accumulators(captured_coefficient, expected);
+      taps_check(8, expected, $sformatf("write-back with a hold at switch edge %0d", held));
+      held_switch(0, 8, held, 1310, 80);
+    end
+    core_wait(20);
+    bound_check = 0;
+
+    for (int kind = 0; kind < 2; kind++)
+      for (int held = 1; held <= 9; held++)
+        check(held_edges[kind][held] == 1, $sformatf("switch edge %0d held in %0d switches to kind %0d, expected 1",
+                                                     held, held_edges[kind][held], kind));
+    $display("hold: switch edges 1 to 9 held once each in switches to data and to servo, %0d loads checked %0s",
+             bound_edges, "against the gain and offset ports");
   endtask
 
   // ===========================================================================
@@ -1937,6 +2050,335 @@
           $sformatf("read at hop %0d address %h: %b %h, expected %h", hop, address, answer, data, expected));
   endtask
 
+  // A request answered BUSY is sent again; busy counts those answers.
+  task automatic until_taken(logic [1:0] command, logic [15:0] address, logic [31:0] value,
+                             output logic [3:0] answer, output logic [31:0] data, output int busy);
+    busy = 0;
+    do begin
+      ring.transact(command, dut_hop, address, value, answer, data);
+      if (answer === BUSY) busy++;
+    end while (answer === BUSY && busy < 40);
+  endtask
+
+  // Tap word 6 of an entry, at ring address 0x0C00 + 2 * entry + half, is
+  // mapped only where ceil(EQ_TAPS / 3) is 7 or more. Unmapped, each access
+  // is answered ERROR and makes no core request, so the node takes the very
+  // next request without BUSY, no read is held for a fetch and the staging
+  // register keeps its word. Tap word 5 gives the accesses after them.
+  task automatic tap_word_six(int entry);
+    context_t    words;
+    bit          mapped;
+    logic [15:0] address;
+    logic [31:0] staged;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [3:0]  answer;
+    int          busy;
+
+    mapped = TAP_MACROS > 6;
+    address = 16'h0C00 + 16'(2 * entry);
+    for (int macro = 0; macro < MACROS; macro++) begin
+      words[macro] = {$urandom(), $urandom()};
+      if (macro < TAP_MACROS) words[macro][63:60] = 0;
+    end
+    context_write(entry, words);
+    staged = words[MACROS - 1][31:0];
+
+    // writes
+    for (int half = 0; half < 2; half++) begin
+      value = {4'h0, 12'h6A5, 16'(2 * entry + half)};
+      ring.transact(COMMAND_WRITE, dut_hop, address + 16'(half), value, answer, data);
+      check(answer === (mapped ? TAKEN : ERROR), $sformatf("write to tap word 6 at %h answered %b, expected %b",
+                                                           address + 16'(half), answer, mapped ? TAKEN : ERROR));
+      if (mapped && half == 0) staged = value;
+      if (mapped && half == 1) words[6] = {value, staged};
+    end
+    value = {4'h0, 12'h5A6, 16'(entry)};
+    until_taken(COMMAND_WRITE, word_address(5, entry, 1), value, answer, data, busy);
+    check(answer === TAKEN && (mapped || busy == 0),
+          $sformatf("write to %h after tap word 6 answered %b after %0d BUSY answers", word_address(5, entry, 1),
+                    answer, busy));
+    words[5] = {value, staged};
+    ring_settle();
+
+    // reads, each followed by a fetch
+    for (int half = 0; half < 2; half++) begin
+      ring.transact(COMMAND_READ, dut_hop, address + 16'(half), 0, answer, data);
+      check(answer === (mapped ? TAKEN : ERROR), $sformatf("read of tap word 6 at %h answered %b, expected %b",
+                                                           address + 16'(half), answer, mapped ? TAKEN : ERROR));
+      until_taken(COMMAND_FETCH, address + 16'(half), 0, answer, data, busy);
+      if (mapped)
+        check(answer === (TAKEN | READY) && data === words[6][32 * half +: 32],
+              $sformatf("fetch of tap word 6 at %h: %b %h, expected %h", address + 16'(half), answer, data,
+                        words[6][32 * half +: 32]));
+      else
+        check(answer === ERROR && busy == 0, $sformatf("fetch after tap word 6 at %h answered %b after %0d %0s",
+                                                       address + 16'(half), answer, busy,
+                                                       "BUSY answers, expected ERROR at once"));
+      ring.transact(COMMAND_READ, dut_hop, word_address(5, entry, half), 0, answer, data);
+      check(answer === TAKEN, $sformatf("read of %h after tap word 6 answered %b", word_address(5, entry, half),
+                                        answer));
+      until_taken(COMMAND_FETCH, word_address(5, entry, half), 0, answer, data, busy);
+      check(answer === (TAKEN | READY) && data === words[5][32 * half +: 32],
+            $sformatf("fetch of %h after tap word 6: %b %h, expected %h", word_address(5, entry, half), answer,
+                      data, words[5][32 * half +: 32]));
+    end
+
+    context_check(entry, words, $sformatf("accesses to tap word 6 at %h", address));
+    $display("ring: tap word 6 of entry %0d at %h and %h %0s", entry, address, address + 16'd1,
+             mapped ? "mapped" : "unmapped");
+  endtask
+
+  // A read result waits for its fetch while tap word 6 of the entry is read
+  // and written. Unmapped at 18 taps, these are answered ERROR and leave the
+  // result and the staging register as they were. Mapped at 20 taps, they
+  // find the node holding the result and are answered BUSY.
+  task automatic held_read(int entry, inout context_t words);
+    bit          mapped;
+    logic [3:0]  expected;
+    logic [15:0] address;
+    logic [15:0] held;
+    logic [1:0]  command;
+    logic [31:0] low;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [3:0]  answer;
+    int          busy;
+
+    mapped = TAP_MACROS > 6;
+    expected = mapped ? BUSY : ERROR;
+    low = {16'h3C5A, 16'(entry)};
+    until_taken(COMMAND_WRITE, word_address(5, entry, 0), low, answer, data, busy);
+    check(answer === TAKEN, $sformatf("write to %h answered %b", word_address(5, entry, 0), answer));
+
+    for (int half = 0; half < 2; half++) begin
+      held = word_address(5, entry, half);
+      address = 16'h0C00 + 16'(2 * entry + half);
+      until_taken(COMMAND_READ, held, 0, answer, data, busy);
+      check(answer === TAKEN, $sformatf("read of %h answered %b", held, answer));
+      for (int i = 0; i < 40 && model.ring_read_done !== 1'b1; i++) ring.idle(1);
+      check(model.ring_read_done === 1'b1, $sformatf("read of %h not held after 40 ring cycles", held));
+
+      // read and write of tap word 6, in turn
+      for (int access = 0; access < 2; access++) begin
+        command = access == half ? COMMAND_READ : COMMAND_WRITE;
+        ring.transact(command, dut_hop, address, {16'hE6E6, 16'(access)}, answer, data);
+        check(answer === expected, $sformatf("%0s %h while the read of %h is held answered %b, expected %b",
+                                             command == COMMAND_READ ? "read of" : "write to", address, held,
+                                             answer, expected));
+      end
+
+      ring.transact(COMMAND_FETCH, dut_hop, held, 0, answer, data);
+      check(answer === (TAKEN | READY) && data === words[5][32 * half +: 32],
+            $sformatf("fetch of %h after accesses to %h: %b %h, expected %h", held, address, answer, data,
+                      words[5][32 * half +: 32]));
+
+      // access after the fetch
+      if (half == 0) begin
+        value = {4'h0, 12'hB5C, 16'(entry)};
+        ring.transact(COMMAND_WRITE, dut_hop, word_address(5, entry, 1), value, answer, data);
+        check(answer === TAKEN, $sformatf("write to %h after the fetch answered %b", word_address(5, entry, 1),
+                                          answer));
+        words[5] = {value, low};
+      end else begin
+        ring.transact(COMMAND_READ, dut_hop, word_address(READER_A, entry, 1), 0, answer, data);
+        check(answer === TAKEN, $sformatf("read of %h after the fetch answered %b",
+                                          word_address(READER_A, entry, 1), answer));
+        until_taken(COMMAND_FETCH, word_address(READER_A, entry, 1), 0, answer, data, busy);
+        check(answer === (TAKEN | READY) && data === words[READER_A][63:32],
+              $sformatf("fetch of %h after the fetch: %b %h, expected %h", word_address(READER_A, entry, 1),
+                        answer, data, words[READER_A][63:32]));
+      end
+    end
+    $display("ring: read results of entry %0d held across accesses to tap word 6 (%0s)", entry,
+             mapped ? "BUSY" : "ERROR");
+  endtask
+
+  // One staging register serves the context words of every macro, and a
+  // half-1 write uses it without changing it. Half 0 of tap word 5 goes into
+  // reader a's word, and half 0 of reader b's word into both reader b's and
+  // tap word 0.
+  task automatic shared_staging(int entry, inout context_t words);
+    logic [15:0] address [5];
+    logic [31:0] value [5];
+    logic [31:0] data;
+    logic [3:0]  answer;
+    int          busy;
+
+    address[0] = word_address(5, entry, 0);
+    address[1] = word_address(READER_A, entry, 1);
+    address[2] = word_address(READER_B, entry, 0);
+    address[3] = word_address(READER_B, entry, 1);
+    address[4] = word_address(0, entry, 1);
+    foreach (value[i]) value[i] = $urandom();
+    value[4][31:28] = 0;
+    foreach (address[i]) begin
+      until_taken(COMMAND_WRITE, address[i], value[i], answer, data, busy);
+      check(answer === TAKEN, $sformatf("write to %h answered %b", address[i], answer));
+    end
+    words[READER_A] = {value[1], value[0]};
+    words[READER_B] = {value[3], value[2]};
+    words[0] = {value[4], value[2]};
+    $display("ring: staging of entry %0d shared by tap words 0 and 5 and both readers", entry);
+  endtask
+
+  // Model edges of one tap word's reads and of the write-back to it. At the
+  // negedge after a core edge, an issued read shows macro_access with the
+  // word that it read still in the macro, and edge 9 shows switch_ended with
+  // the written word in place.
+  bit          watch_pair;
+  int          pair_entry;
+  longint      pair_capture_edge [2];
+  longint      pair_issue_edge [2];
+  logic [63:0] pair_issue_word [2];
+  longint      pair_switch_edge;
+  longint      pair_write_back_edge;
+  logic [63:0] pair_old_word;
+  logic [63:0] pair_new_word;
+
+  always @(negedge clk_core) begin
+    int          half;
+    logic [63:0] word;
+    bit          watched;
+    if (watch_pair) begin
+      word = model.tap_macro[0][pair_entry];
+      half = int'(model.captured_address[0]);
+      watched = (model.captured_address >> 1) == (word_address(0, pair_entry, 0) >> 1);
+      if (model.captured_read === 1'b1 && watched) begin
+        if (model.captured === 1'b1 && pair_capture_edge[half] < 0) pair_capture_edge[half] = core_edge;
+        if (model.macro_access === 1'b1 && pair_issue_edge[half] < 0) begin
+          pair_issue_edge[half] = core_edge;
+          pair_issue_word[half] = word;
+        end
+      end
+      if (model_switch_start === 1'b1 && pair_switch_edge < 0) pair_switch_edge = core_edge;
+      if (model.switch_step == 8) pair_old_word = word;
+      if (model.switch_ended === 1'b1 && model.write_back_decided === 1'b1 &&
+          model.write_back_entry == 8'(pair_entry) && pair_write_back_edge < 0) begin
+        pair_write_back_edge = core_edge;
+        pair_new_word = word;
+      end
+    end
+  end
+
+  // Half 0 of tap word 0 of the data entry in use is read, the servo gate
+  // rises, and the read of half 1 is captured at switch edge 4, so it waits
+  // for the write-back of the adapted taps at edge 9. Each half must be the
+  // model's word at its own issue edge, which gives a pair from both sides
+  // of the write-back (interface specification, section 4).
+  task automatic read_across_write_back(int band);
+    context_t    words [2];
+    int          coefficient [TAPS];
+    logic [63:0] expected [TAP_MACROS];
+    logic [31:0] data [2];
+    logic [31:0] status;
+    logic [31:0] unused;
+    logic [3:0]  answer;
+    logic [15:0] address [2];
+    longint      registered_edge;
+    bit          timed;
+    int          busy;
+
+    address[0] = word_address(0, band, 0);
+    address[1] = word_address(0, band, 1);
+    channel_taps(coefficient);
+    words[0] = make_context(coefficient, reader_word(0, 0, 64, 0, 40, 900), reader_word(0, 8, 64, 0, 40, 0),
+                            servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
+    main_taps(coefficient, 64, 64);
+    words[1] = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 300), reader_word(512, 8, 64, 0, 40, 0),
+                            servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
+    context_write(band, words[0]);
+    context_write(128 + band, words[1]);
+    register_write(EQ_CTRL, 32'h00402010);
+    register_write(LOOP_CTRL, 32'h000011C8);
+    channel.step = 1.0 - 900.0 / 65536.0;
+    channel.amplitude = 24.0;
+    channel.noise = 2.0;
+    channel.random_data = 1;
+
+    // data entry in use, adapting
+    gates(0, 1, band);
+    enable();
+    core_wait(200);
+    register_read(STATUS, status);
+    check(status[10:0] === {3'b011, 8'(band)},
+          $sformatf("STATUS %h before the reads, expected entry %0d in use with its write-back armed", status, band));
+
+    watch_pair = 1;
+    pair_entry = band;
+    for (int half = 0; half < 2; half++) begin
+      pair_capture_edge[half] = -1;
+      pair_issue_edge[half] = -1;
+    end
+    pair_switch_edge = -1;
+    pair_write_back_edge = -1;
+
+    // half 0 before the switch
+    register_read(address[0], data[0]);
+
+    // half 1 during the switch
+    timed = 0;
+    fork
+      ring.transact(COMMAND_READ, dut_hop, address[1], 0, answer, unused);
+      begin
+        for (int i = 0; i < 60 && !timed; i++) begin
+          @(negedge clk_core);
+          timed = edges_to_capture() == 5;
+        end
+        fmt_servo_gate = 1;
+        fmt_read_gate = 0;
+        fmt_band = 7'(band);
+        registered_edge = core_edge + 1;
+      end
+    join
+    check(timed, $sformatf("read of %h: capture edge not found ahead", address[1]));
+    check(answer === TAKEN, $sformatf("read of %h answered %b", address[1], answer));
+    until_taken(COMMAND_FETCH, address[1], 0, answer, data[1], busy);
+    check(answer === (TAKEN | READY), $sformatf("fetch of %h answered %b", address[1], answer));
+    core_wait(5);
+    watch_pair = 0;
+    taps_from_accumulators(captured_coefficient, expected);
+
+    // edges
+    check(pair_issue_edge[0] >= 0 && pair_issue_edge[0] < pair_switch_edge,
+          $sformatf("read of %h issued at core edge %0d, switch started at %0d, expected before it", address[0],
+                    pair_issue_edge[0], pair_switch_edge));
+    check(pair_switch_edge == registered_edge + 1 && pair_write_back_edge == registered_edge + 9,
+          $sformatf("gate registered at core edge %0d: switch started at %0d and wrote back at %0d, %0s",
+                    registered_edge, pair_switch_edge, pair_write_back_edge, "expected edges 1 and 9"));
+    check(pair_capture_edge[1] > pair_switch_edge && pair_capture_edge[1] < pair_write_back_edge,
+          $sformatf("read of %h captured at core edge %0d, expected inside the switch (%0d to %0d)", address[1],
+                    pair_capture_edge[1], pair_switch_edge, pair_write_back_edge));
+    check(pair_issue_edge[1] == pair_write_back_edge + 1,
+          $sformatf("read of %h issued at core edge %0d, expected %0d, the edge after the write-back", address[1],
+                    pair_issue_edge[1], pair_write_back_edge + 1));
+
+    // words on either side of the write-back
+    check(pair_new_word === expected[0], $sformatf("model wrote back %h to tap word 0 of entry %0d, taps give %h",
+                                                   pair_new_word, band, expected[0]));
+    check(pair_old_word[31:0] !== pair_new_word[31:0] && pair_old_word[63:32] !== pair_new_word[63:32],
+          $sformatf("write-back of entry %0d turned tap word 0 from %h into %h, expected both halves to change",
+                    band, pair_old_word, pair_new_word));
+    check(pair_issue_word[0] === pair_old_word && pair_issue_word[1] === pair_new_word,
+          $sformatf("model read tap word 0 of entry %0d as %h and %h, expected %h and %h", band, pair_issue_word[0],
+                    pair_issue_word[1], pair_old_word, pair_new_word));
+    for (int half = 0; half < 2; half++)
+      check(data[half] === pair_issue_word[half][32 * half +: 32],
+            $sformatf("read of %h issued at core edge %0d gave %h, expected %h", address[half],
+                      pair_issue_edge[half], data[half], pair_issue_word[half][32 * half +: 32]));
+    taps_check(band, expected, "write-back between the reads of two halves");
+
+    $display("ring: %h issued at core edge %0d reads %h, tap word 0 of entry %0d before the write-back %h", address[0],
+             pair_issue_edge[0], data[0], band, pair_old_word);
+    $display("ring: gate registered at core edge %0d, %h captured at %0d, write-back at %0d gives %h", registered_edge,
+             address[1], pair_capture_edge[1], pair_write_back_edge, pair_new_word);
+    $display("ring: %h issued at core edge %0d reads %h, write-back changed %0d bits of half 0 and %0d of half 1",
+             address[1], pair_issue_edge[1], data[1], $countones(pair_old_word[31:0] ^ pair_new_word[31:0]),
+             $countones(pair_old_word[63:32] ^ pair_new_word[63:32]));
+    $display("ring: reader b tap 0 is %0d before the write-back, %0d after it and %0d from the two reads",
+             $signed(pair_old_word[39:30]), $signed(pair_new_word[39:30]), $signed({data[1][7:0], data[0][31:30]}));
+  endtask
+
   task automatic test_ring();
     context_t    words [4];
     logic [31:0] data;
@@ -1995,7 +2437,14 @@
     ring.stream(dut_hop, addresses, values);
     $display("ring: %0d writes at full rate, %0d BUSY answers", addresses.size(), ring.busy_answers - busy_before);
     check(ring.busy_answers - busy_before > 0, "no BUSY answer at full ring rate");
-    for (int i = 0; i < 4; i++) context_check(40 * i + 17, words[i], "full-rate load");
+    held_read(17, words[0]);
+    shared_staging(17, words[0]);
+    for (int i = 0; i < 4; i++)
+      context_check(40 * i + 17, words[i], i == 0 ? "full-rate load, held reads and shared staging"
+                                                  : "full-rate load");
+
+    tap_word_six(0);
+    tap_word_six(255);
 
     // neighbour before and after the design
     neighbour_rst_core_n = 1;
@@ -2045,6 +2494,8 @@
     ring.set_nodes(1);
     topology = 0;
     dut_hop = 0;
+
+    read_across_write_back(5);
   endtask
 
   // ===========================================================================
@@ -3288,6 +3739,17 @@
     header_edge = -1;
     watch_header = 0;
     watched_address = 0;
+    watch_pair = 0;
+    pair_entry = 0;
+    for (int half = 0; half < 2; half++) begin
+      pair_capture_edge[half] = -1;
+      pair_issue_edge[half] = -1;
+      pair_issue_word[half] = 0;
+    end
+    pair_switch_edge = -1;
+    pair_write_back_edge = -1;
+    pair_old_word = 0;
+    pair_new_word = 0;
     gate_toggling = 0;
     toggler_running = 0;
     model_drops = 0;
@@ -3311,6 +3773,8 @@
         bound_offset[kind][reader] = 0;
       end
     for (int level = 10; level <= 16; level++) level_histogram[level] = 0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int held = 0; held < 10; held++) held_edges[kind][held] = 0;
     ring_rise_time = 0;
     ring_fall_time = 0;
     measure_wait = 0;
