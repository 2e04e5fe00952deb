--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -53,6 +53,7 @@
   bit      neighbour_run;
   logic    clk_twin;
   logic    clk_neighbour;
+  int      ring_stretch;
 
   // Core edges fall on even picoseconds and ring edges on odd ones, so the
   // two domains never share a simulation time step.
@@ -63,10 +64,18 @@
     forever #(core_half) clk_core = ~clk_core;
   end
 
+  // A stretch in ps lengthens the next low phase of clk_ring once. It is
+  // even, so ring edges stay on odd picoseconds.
   initial begin
+    realtime low;
     clk_ring = 0;
     #(0.001);
-    forever #(RING_HALF) clk_ring = ~clk_ring;
+    forever begin
+      low = RING_HALF + 0.001 * ring_stretch;
+      ring_stretch = 0;
+      #(low) clk_ring = 1;
+      #(RING_HALF) clk_ring = 0;
+    end
   end
 
   assign clk_twin = clk_core & twin_run;
@@ -380,6 +389,7 @@
   logic [13:0]   perturb_pair;
   longint        pair_cycle [4096];
   bit            follow_frequency;
+  longint        sample_lead;
 
   // With follow_frequency set the channel's sample rate tracks the model's F,
   // so the symbol phase seen by the interpolator stays put.
@@ -388,6 +398,7 @@
     logic [13:0] pair_b;
     if (follow_frequency) channel.step = 1.0 / (1.0 + real'(model_freq) / 65536.0);
     pair_cycle[(channel.sample_index / 2) % 4096] = core_edge;
+    sample_lead = channel.sample_index - 2 * longint'(model.cycle);
     channel.next_pair(pair_a, pair_b);
     afe_adc_a = pair_a;
     afe_adc_b = pair_b;
@@ -919,6 +930,254 @@
   endtask
 
   // ===========================================================================
+  // Sampling phase of servo fields
+  // ===========================================================================
+  // With about one sample per symbol, a detector sample taken near a symbol
+  // edge lies near zero, and its sign then depends on the interpolator's
+  // table row, which moves with the NCO phase. Each field that carries a
+  // mark is therefore drawn with symbols joined by full-width transitions,
+  // at the symbol rate that F sets and without wander, and its symbols are
+  // moved so that the interpolator samples the mark at the symbol centres.
+  // The test's step, wander and edges return once the field has been drawn.
+  real    saved_step;
+  real    saved_wander;
+  real    saved_transition;
+  bit     saved_follow;
+  int     fields_drawing;
+
+  // Sampling point of the even output at the next interpolator edge, in
+  // channel samples. The window holds samples 2c - 18 - D on after edge c.
+  function automatic real sampling_point(int reader);
+    longint theta;
+    longint window;
+    theta = longint'(model.nco_phase) + longint'(model.reader_phase[reader]);
+    window = 2 * longint'(model.cycle) - 20 - longint'(model.delay[reader]) + sample_lead;
+    return real'(window - 5 + (theta >>> 15)) + real'((theta & 32767) >> 10) / 32.0;
+  endfunction
+
+  task automatic field_settings();
+    if (fields_drawing == 0) begin
+      saved_step = channel.step;
+      saved_wander = channel.wander;
+      saved_transition = channel.transition;
+      saved_follow = follow_frequency;
+    end
+    fields_drawing++;
+    follow_frequency = 1;
+    channel.step = 1.0 / (1.0 + real'(model_freq) / 65536.0);
+    channel.wander = 0.0;
+    channel.transition = 1.0;
+  endtask
+
+  task automatic restore_settings();
+    while (channel.field_left() > 0) @(negedge clk_core);
+    core_wait(24);
+    fields_drawing--;
+    if (fields_drawing == 0) begin
+      follow_frequency = saved_follow;
+      channel.step = saved_step;
+      channel.wander = saved_wander;
+      channel.transition = saved_transition;
+    end
+  endtask
+
+  // Moves both readers' symbols so that symbol 'centre' and the ones after
+  // it are sampled at their centres, F and the reader phases staying as
+  // they are. The offsets keep their new values after the field.
+  task automatic place_field(longint centre);
+    real outputs;
+    real slip;
+    real error [2];
+    check(channel.drawn() >= fields_end, "servo field placed while an earlier marked field is still queued");
+    check(model.delay[0] <= 900 && model.delay[1] <= 900, "servo field placed beyond the channel's position history");
+    field_settings();
+    outputs = -1.0;
+    for (int r = 0; r < 2; r++) begin
+      real point;
+      point = sampling_point(r);
+      // In a hold cycle the window moves on once more before the next sample.
+      if (model.hold === 1'b1) point += 2.0;
+      // Outputs are 1 + F/65536 samples apart on average, and the odd one
+      // of a pair lies within F/65536 of a symbol of that.
+      if (r == 0) outputs = $floor(real'(centre) - channel.coming_position(r, point) + 0.5);
+      point += outputs * (1.0 + real'(model_freq) / 65536.0);
+      error[r] = channel.coming_position(r, point) - real'(centre);
+      // Both readers move by the same whole number of symbols.
+      if (r == 0) slip = $floor(error[r] + 0.5);
+      error[r] -= slip;
+    end
+
+    // whole symbols added so that no reader draws ahead of the newest sample
+    while (channel.offset[0] + error[0] / channel.step < 0.0 || channel.offset[1] + error[1] / channel.step < 0.0) begin
+      error[0] += 1.0;
+      error[1] += 1.0;
+    end
+    channel.offset[0] += error[0] / channel.step;
+    channel.offset[1] += error[1] / channel.step;
+  endtask
+
+  // ===========================================================================
+  // Stimulus check of every mark
+  // ===========================================================================
+  // A detector sample of 0 reads as a 1, so a mark is decided by the stimulus
+  // only when each of its samples lies at least MARK_MARGIN from zero on its
+  // symbol's side. Once a field has passed the detector, the model's detector
+  // stream is aligned to the field's symbols by correlation and each mark
+  // sample is checked. A miss is a fault of the stimulus.
+  localparam int MARK_MARGIN = 20;
+  localparam int DET_KEEP = 8192;
+
+  class mark_field;
+    string  name;
+    longint pushed;
+    longint due;
+    longint first;
+    longint cycle;
+    int     delay;
+    int     values [$];
+    int     mark_at [$];
+    real    deviation;
+    int     points;
+  endclass
+
+  int        det_stream [DET_KEEP];
+  longint    det_edge [DET_KEEP];
+  longint    det_count;
+  mark_field fields [$];
+  mark_field field_open;
+  longint    fields_end;
+  int        fields_recorded;
+  int        fields_judged;
+  int        smallest_mark_margin;
+  real       farthest_mark_sample;
+
+  always @(negedge clk_core) begin
+    if (model_det_valid === 1'b1) begin
+      for (int j = 0; j < 2; j++) begin
+        det_stream[det_count % DET_KEEP] = int'($signed(model_det_data[8 * j +: 8]));
+        det_edge[det_count % DET_KEEP] = core_edge;
+        det_count++;
+      end
+    end
+  end
+
+  function automatic void open_field();
+    field_open = new();
+    field_open.name = $sformatf("%0d of test %0s", fields_recorded + 1, test_name);
+    field_open.pushed = core_edge;
+    field_open.first = channel.drawn() + channel.field_left();
+    field_open.cycle = longint'(model.cycle);
+    field_open.delay = model.delay[0] > model.delay[1] ? model.delay[0] : model.delay[1];
+    field_open.deviation = 0.0;
+    field_open.points = 0;
+  endfunction
+
+  function automatic void field_push(int value_a, int value_b);
+    channel.push_field(value_a, value_b);
+    if (field_open != null) field_open.values.push_back(value_a + value_b);
+  endfunction
+
+  function automatic void field_mark();
+    if (field_open != null) field_open.mark_at.push_back(field_open.values.size());
+  endfunction
+
+  function automatic void close_field();
+    if (field_open != null && field_open.mark_at.size() > 0) begin
+      fields_end = channel.drawn() + channel.field_left();
+      field_open.due = field_open.pushed + field_open.values.size() / 2 + field_open.delay / 2 + 160;
+      fields.push_back(field_open);
+      fields_recorded++;
+    end
+    field_open = null;
+  endfunction
+
+  function automatic void judge_field(mark_field field);
+    longint start;
+    longint lag;
+    longint best_sum;
+    int     length;
+    length = field.values.size();
+    start = det_count;
+    while (start > 0 && start > det_count - DET_KEEP + length && det_edge[(start - 1) % DET_KEEP] >= field.pushed)
+      start--;
+    best_sum = 0;
+    lag = -1;
+    // The field's first symbol reaches the detector within 600 samples and
+    // the alignment delay of the push.
+    for (longint first = start; first <= det_count - length && first <= start + 600 + field.delay; first++) begin
+      longint sum;
+      sum = 0;
+      for (int i = 0; i < length; i++) begin
+        if (field.values[i] > 0) sum += det_stream[(first + i) % DET_KEEP];
+        if (field.values[i] < 0) sum -= det_stream[(first + i) % DET_KEEP];
+      end
+      if (sum > best_sum) begin
+        best_sum = sum;
+        lag = first;
+      end
+    end
+    if (field.deviation > farthest_mark_sample) farthest_mark_sample = field.deviation;
+    check(field.points == 32 * field.mark_at.size() && field.deviation <= 0.1,
+          $sformatf("stimulus: wedge %0s, pushed at core edge %0d: %0d mark samples seen, %0s %0.3f symbol",
+                    field.name, field.pushed, field.points, "farthest from a symbol centre", field.deviation));
+    check(lag >= 0, $sformatf("stimulus: field of wedge %0s, pushed at core edge %0d, not found at the detector",
+                              field.name, field.pushed));
+    if (lag < 0) return;
+    fields_judged++;
+    foreach (field.mark_at[k]) begin
+      int smallest;
+      int where;
+      smallest = 1000;
+      where = 0;
+      for (int i = 0; i < 16; i++) begin
+        int sample;
+        sample = det_stream[(lag + field.mark_at[k] + i) % DET_KEEP];
+        if (field.values[field.mark_at[k] + i] < 0) sample = -sample;
+        if (sample < smallest) begin
+          smallest = sample;
+          where = i;
+        end
+      end
+      if (smallest < smallest_mark_margin) smallest_mark_margin = smallest;
+      check(smallest >= MARK_MARGIN,
+            $sformatf("stimulus: wedge %0s, pushed at core edge %0d: mark %0d sample %0d lies %0d from zero on its %0s %0d",
+                      field.name, field.pushed, k, where, smallest, "symbol's side, under the margin", MARK_MARGIN));
+    end
+  endfunction
+
+  // sampling points of mark samples against the symbol centres
+  // A core reset restarts the model's cycle count, after which the points
+  // no longer belong to the field.
+  always @(negedge clk_core) begin
+    foreach (fields[n]) begin
+      if (model.hold === 1'b0 && longint'(model.cycle) > fields[n].cycle) begin
+        for (int r = 0; r < 2; r++)
+          for (int j = 0; j < 2; j++) begin
+            real    position;
+            real    distance;
+            longint symbol;
+            position = channel.coming_position(r, sampling_point(r) + real'(j));
+            symbol = longint'($floor(position + 0.5));
+            distance = position - real'(symbol);
+            if (distance < 0.0) distance = -distance;
+            foreach (fields[n].mark_at[k])
+              if (symbol >= fields[n].first + fields[n].mark_at[k] && symbol < fields[n].first + fields[n].mark_at[k] + 16) begin
+                fields[n].points++;
+                if (distance > fields[n].deviation) fields[n].deviation = distance;
+              end
+          end
+      end
+    end
+  end
+
+  always @(negedge clk_core) begin
+    while (fields.size() > 0 && core_edge >= fields[0].due) begin
+      judge_field(fields[0]);
+      void'(fields.pop_front());
+    end
+  end
+
+  // ===========================================================================
   // Servo field: preamble, mark, Manchester track ID, bursts A to D
   // ===========================================================================
 
@@ -928,21 +1187,28 @@
                                   int burst_a [4], int burst_b [4], int tail);
     int code;
     code = gray(track);
+    place_field(channel.drawn() + channel.field_left() + preamble + 8);
+    open_field();
     for (int i = 0; i < preamble; i++)
-      channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
+      field_push((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
+    field_mark();
     for (int i = 15; i >= 0; i--)
-      channel.push_field(SAM_PATTERN[i] ? amplitude : -amplitude, SAM_PATTERN[i] ? amplitude : -amplitude);
+      field_push(SAM_PATTERN[i] ? amplitude : -amplitude, SAM_PATTERN[i] ? amplitude : -amplitude);
     for (int i = 15; i >= 0; i--) begin
       int first;
       first = code[i] ? amplitude : -amplitude;
-      channel.push_field(first, first);
-      channel.push_field(-first, -first);
+      field_push(first, first);
+      field_push(-first, -first);
     end
     for (int burst = 0; burst < 4; burst++)
       for (int i = 0; i < 16; i++)
-        channel.push_field(i % 2 ? -burst_a[burst] : burst_a[burst], i % 2 ? -burst_b[burst] : burst_b[burst]);
-    channel.push_field(tail, tail);
-    for (int i = 0; i < 8; i++) channel.push_field(0, 0);
+        field_push(i % 2 ? -burst_a[burst] : burst_a[burst], i % 2 ? -burst_b[burst] : burst_b[burst]);
+    field_push(tail, tail);
+    for (int i = 0; i < 8; i++) field_push(0, 0);
+    close_field();
+    fork
+      restore_settings();
+    join_none
   endtask
 
   // magnitude of field sample i after the track ID, -1 being its last sample
@@ -1158,6 +1424,8 @@
 
     check(context_loads_measured >= 12, $sformatf("only %0d context loads measured", context_loads_measured));
     check(sam_strobes >= 1, "no servo mark found in the workload");
+    check(sam_strobes == 6 && servo_strobes == 6,
+          $sformatf("%0d marks and %0d results in 6 servo wedges, expected 6 of each", sam_strobes, servo_strobes));
     // An unmeasured figure is left out so that it cannot pass.
     if (counted_cycles > 0)
       $display("FIGURE det_samples_per_cycle %0.4f", 2.0 * real'(valid_cycles) / real'(counted_cycles));
@@ -1373,45 +1641,33 @@
   // ===========================================================================
   // Test: hold at the frequency limit
   // ===========================================================================
-  // Tries four sampling phases of the channel on a field of pairs of equal
-  // symbols and keeps the one whose detector output dips least. Both gates
-  // must be low, so that the loop leaves F alone, with clean taps in use.
+  // Places the channel's phase on a field of pairs of equal symbols, drawn
+  // with full-width edges like every servo field, and checks that the
+  // detector output stays near full scale. Both gates must be low, so that
+  // the loop leaves F alone, with clean taps in use.
   task automatic align_channel(int amplitude);
-    real base [2];
-    real best_shift;
-    int  best;
-    base[0] = channel.offset[0];
-    base[1] = channel.offset[1];
-    best = -1;
-    best_shift = 0.0;
-    for (int trial = 0; trial < 4; trial++) begin
-      int smallest;
-      channel.offset[0] = base[0] + 0.25 * trial;
-      channel.offset[1] = base[1] + 0.25 * trial;
-      for (int i = 0; i < 200; i++)
-        channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
-      core_wait(40);
-      smallest = 1000;
-      for (int i = 0; i < 56; i++) begin
-        @(negedge clk_core);
-        for (int j = 0; j < 2; j++) begin
-          int value;
-          value = int'($signed(dut_det_data[8 * j +: 8]));
-          if (value < 0) value = -value;
-          if (value < smallest) smallest = value;
-        end
-      end
-      while (channel.field_left() > 0) @(negedge clk_core);
-      core_wait(40);
-      if (smallest > best) begin
-        best = smallest;
-        best_shift = 0.25 * trial;
+    int smallest;
+    place_field(channel.drawn() + channel.field_left() + 100);
+    for (int i = 0; i < 200; i++)
+      channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
+    fork
+      restore_settings();
+    join_none
+    core_wait(40);
+    smallest = 1000;
+    for (int i = 0; i < 56; i++) begin
+      @(negedge clk_core);
+      for (int j = 0; j < 2; j++) begin
+        int value;
+        value = int'($signed(dut_det_data[8 * j +: 8]));
+        if (value < 0) value = -value;
+        if (value < smallest) smallest = value;
       end
     end
-    channel.offset[0] = base[0] + best_shift;
-    channel.offset[1] = base[1] + best_shift;
-    $display("hold: channel phase %0.2f kept, field dips to %0d of %0d", best_shift, best, 2 * amplitude);
-    check(best >= amplitude / 2, "channel phase not aligned to the detector");
+    while (channel.field_left() > 0) @(negedge clk_core);
+    core_wait(40);
+    $display("hold: channel phase placed, field dips to %0d of %0d", smallest, 2 * amplitude);
+    check(smallest >= amplitude / 2, "channel phase not aligned to the detector");
   endtask
 
   // next held edge from P and F
@@ -3133,11 +3389,45 @@
     if (node[0] === 1'b1) register_write(NODE, 1);
   endtask
 
+  // clk_ring phase against clk_core
+  realtime core_rise_time;
+
+  always @(posedge clk_core) core_rise_time = $realtime;
+
+  // ps from the last clk_core rise, at a clk_ring rise
+  function automatic int ring_phase();
+    return int'(($realtime - core_rise_time) * 1000.0);
+  endfunction
+
+  // One low phase of clk_ring is stretched so that the next rise comes aim
+  // ps after a clk_core rise, whatever the ring period's slide left.
+  task automatic ring_phase_to(int aim, output int phase);
+    int period;
+    @(posedge clk_ring);
+    period = int'(2000.0 * core_half);
+    ring_stretch = ((aim - ring_phase() - int'(2000.0 * RING_HALF)) % period + period) % period;
+    check(ring_stretch % 2 == 0, $sformatf("clk_ring stretch of %0d ps is odd", ring_stretch));
+    @(posedge clk_ring);
+    phase = ring_phase();
+  endtask
+
+  // Each trial starts with clk_ring set to one of the phase steps, which
+  // cover a core period in eighths or less. Each kind of trial (core reset
+  // alone or with the ring reset, read or write first) takes the steps in
+  // turn, so that every kind meets every step.
   task automatic test_reset_meet();
     realtime earliest;
     realtime latest;
     int      trial;
     int      measured;
+    int      period;
+    int      phase_step;
+    int      phase_steps;
+    int      start;
+    int      phase;
+    int      swept [4][$];
+    int      kind_trials [4];
+    int      widest;
 
     word_write(SERVO, 240, 64'h0240_0F0F_F0F0_0240);
     meet_taken_early = 0;
@@ -3149,16 +3439,47 @@
       meet_refused_at_set[step] = 0;
       meet_taken_at_set[step] = 0;
     end
+
+    // phase steps, even in ps
+    period = int'(2000.0 * core_half);
+    phase_step = 2 * (int'(1000.0 * core_half) / 8);
+    phase_steps = (period + phase_step - 1) / phase_step;
+    @(posedge clk_ring);
+    start = ring_phase();
+    for (int kind = 0; kind < 4; kind++) kind_trials[kind] = 0;
+
     meet_watch = 1;
     trial = 0;
     for (int step = 0; step < 20; step++)
       for (int lead = -1; lead <= 3; lead++)
         for (int both = 0; both < 2; both++) begin
+          int aim;
+          int kind;
+          kind = 2 * both + ((lead + 1 + step) % 2 == 0);
+          aim = (start + (kind_trials[kind] % phase_steps) * phase_step) % period;
+          kind_trials[kind]++;
+          ring_phase_to(aim, phase);
+          check(phase == aim, $sformatf("trial %0d: clk_ring rose %0d ps after clk_core, expected %0d", trial, phase, aim));
+          swept[kind].push_back(phase);
           meet_trial(trial, step, lead, both, (lead + 1 + step) % 2 == 0, (lead + 1) % 2 == 1);
           trial++;
         end
     meet_watch = 0;
 
+    // phase coverage over one core period, by kind of trial
+    for (int kind = 0; kind < 4; kind++) begin
+      swept[kind].sort();
+      widest = period;
+      if (swept[kind].size() > 0) widest = swept[kind][0] + period - swept[kind][swept[kind].size() - 1];
+      for (int i = 1; i < swept[kind].size(); i++)
+        if (swept[kind][i] - swept[kind][i - 1] > widest) widest = swept[kind][i] - swept[kind][i - 1];
+      $display("reset_meet: trial kind %0d, clk_ring set %0d to %0d ps after clk_core in %0d steps of %0d ps, %0s %0d ps of %0d",
+               kind, swept[kind][0], swept[kind][swept[kind].size() - 1], phase_steps, phase_step, "widest gap",
+               widest, period);
+      check(widest <= phase_step, $sformatf("trial kind %0d: clk_ring phases leave a gap of %0d ps, more than %0d",
+                                            kind, widest, phase_step));
+    end
+
     // flag edges over the phases: set at edge 2, cleared at edge 7
     measured = 0;
     earliest = 100.0;
@@ -3293,6 +3614,35 @@
       core_wait(20);
       check(sam_strobes == marks, "mark strobe without a mark");
     end
+
+    // zero samples in the mark
+    // A detector sample of 0 gives the bit 1, so a mark whose ones are sent
+    // at zero amplitude is found and one whose zeros are is not. With F at 0
+    // the placed samples lie exactly on the symbols, so they are exactly 0.
+    for (int zeros = 0; zeros < 2; zeros++) begin
+      int marks;
+      marks = sam_strobes;
+      switch_to(1, 0, 4);
+      core_wait(4);
+      place_field(channel.drawn() + channel.field_left() + 28);
+      for (int i = 0; i < 20; i++) channel.push_field((i / 2) % 2 ? -28 : 28, (i / 2) % 2 ? -28 : 28);
+      for (int i = 15; i >= 0; i--) begin
+        int value;
+        value = SAM_PATTERN[i] ? 28 : -28;
+        if (SAM_PATTERN[i] == (zeros == 0)) value = 0;
+        channel.push_field(value, value);
+      end
+      for (int i = 0; i < 100; i++) channel.push_field(i % 2 ? -28 : 28, i % 2 ? -28 : 28);
+      fork
+        restore_settings();
+      join_none
+      core_wait(120);
+      gates(0, 0, 4);
+      core_wait(20);
+      check(sam_strobes - marks == (zeros == 0 ? 1 : 0),
+            $sformatf("mark with its %0s sent at zero: %0d mark strobes, expected %0d", zeros == 0 ? "ones" : "zeros",
+                      sam_strobes - marks, zeros == 0 ? 1 : 0));
+    end
   endtask
 
   // ===========================================================================
@@ -3318,10 +3668,12 @@
 
   task automatic push_marks(int amplitude, int preamble, logic [15:0] marks [$]);
     for (int i = 0; i < preamble; i++)
-      channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
-    foreach (marks[k])
+      field_push((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
+    foreach (marks[k]) begin
+      field_mark();
       for (int i = 15; i >= 0; i--)
-        channel.push_field(marks[k][i] ? amplitude : -amplitude, marks[k][i] ? amplitude : -amplitude);
+        field_push(marks[k][i] ? amplitude : -amplitude, marks[k][i] ? amplitude : -amplitude);
+    end
   endtask
 
   task automatic push_track_and_bursts(int amplitude, int track, int burst_a [4], int burst_b [4], int tail);
@@ -3330,14 +3682,14 @@
     for (int i = 15; i >= 0; i--) begin
       int first;
       first = code[i] ? amplitude : -amplitude;
-      channel.push_field(first, first);
-      channel.push_field(-first, -first);
+      field_push(first, first);
+      field_push(-first, -first);
     end
     for (int burst = 0; burst < 4; burst++)
       for (int i = 0; i < 16; i++)
-        channel.push_field(i % 2 ? -burst_a[burst] : burst_a[burst], i % 2 ? -burst_b[burst] : burst_b[burst]);
-    channel.push_field(tail, tail);
-    for (int i = 0; i < 8; i++) channel.push_field(0, 0);
+        field_push(i % 2 ? -burst_a[burst] : burst_a[burst], i % 2 ? -burst_b[burst] : burst_b[burst]);
+    field_push(tail, tail);
+    for (int i = 0; i < 8; i++) field_push(0, 0);
   endtask
 
   // Edges from the gate change to the first mark strobe, or -1, and the
@@ -3364,8 +3716,14 @@
     longint last;
     while (channel.field_left() > 0) @(negedge clk_core);
     first = field_start();
+    place_field(first + preamble + 8 * marks.size());
+    open_field();
     push_marks(28, preamble, marks);
     if (result) push_track_and_bursts(28, track, burst_a, burst_b, 9);
+    close_field();
+    fork
+      restore_settings();
+    join_none
     last = first + preamble + 16 * marks.size() - 1;
     gate = symbol_edge(last) - offset;
     mark_start = symbol_edge(last - 15) - gate;
@@ -3705,6 +4063,8 @@
     reset_acted = 0;
     core_flag_first = 0;
     core_flag = 0;
+    ring_stretch = 0;
+    core_rise_time = 0;
     meet_watch = 0;
     quiet_before = 0;
     design_in_reset = 0;
@@ -3806,6 +4166,8 @@
     for (int macro = 0; macro < MACROS; macro++)
       for (int entry = 0; entry < 256; entry++) shadow[macro][entry] = 0;
     channel = new();
+    smallest_mark_margin = 1000;
+    farthest_mark_sample = 0.0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     twin_run = test_name == "workload";
@@ -3872,6 +4234,14 @@
       default:      check(0, $sformatf("unknown test %s", test_name));
     endcase
     core_wait(20);
+    while (fields.size() > 0) begin
+      judge_field(fields[0]);
+      void'(fields.pop_front());
+    end
+    if (fields_recorded > 0)
+      $display("stimulus: %0d marked fields, %0d judged, smallest mark margin %0d of %0d needed, %0s %0.3f symbol",
+               fields_recorded, fields_judged, smallest_mark_margin, MARK_MARGIN, "farthest mark sample from a centre",
+               farthest_mark_sample);
     ring.idle(4);
     check(ring.frame_errors == 0, $sformatf("%0d ring frame errors", ring.frame_errors));
     check(core_compared > 0 && ring_compared > 0, "nothing compared");
--- a/tb/rfe_tb_channel.sv
+++ b/tb/rfe_tb_channel.sv
@@ -128,6 +128,26 @@
       return base + wander * $sin(6.283185307179586 * lagged / wander_period);
     endfunction
 
+    // symbol position of a sample index, with its fraction, drawn or still to be drawn
+    // at the present step, offset and wander
+    function real coming_position(int reader, real index);
+      real    lagged;
+      real    base;
+      longint last;
+      longint whole;
+      lagged = index - offset[reader];
+      if (lagged < 0.0) return lagged;
+      last = sample_index - 1;
+      if (lagged > real'(last)) begin
+        base = position_history[last % 1024] + (lagged - real'(last)) * step;
+      end else begin
+        whole = longint'($floor(lagged));
+        base = position_history[whole % 1024] +
+               (lagged - real'(whole)) * (position_history[(whole + 1) % 1024] - position_history[whole % 1024]);
+      end
+      return base + wander * $sin(6.283185307179586 * lagged / wander_period);
+    endfunction
+
     // one ADC pair per reader
     function void next_pair(output logic [13:0] pair_a, output logic [13:0] pair_b);
       logic [6:0] sample [2][2];
