# =============================================================================
# rs9_sam_search.patch : SAM search held until a servo context is in use
# =============================================================================

--- a/rtl/rfe.sv
+++ b/rtl/rfe.sv
@@ -109,6 +109,7 @@
 
   // Context
   logic ctx_load;
+  logic servo_in_use;
   logic [TAP_BITS-1:0] ctx_taps;
   logic signed [16:0] ctx_phase_a;
   logic signed [16:0] ctx_phase_b;
@@ -273,7 +274,8 @@
     .d1_yq_b_e       (d1_yq_b_e),
     .d1_yq_b_o       (d1_yq_b_o),
     .ctx_load        (ctx_load),
-    .ctx_servo       (ctx_servo)
+    .ctx_servo       (ctx_servo),
+    .servo_in_use    (servo_in_use)
   );
 
   // ---------------------------------------------------------------------------
@@ -316,7 +318,8 @@
     .sp               (sp),
     .sf               (sf),
     .gain_step        (gain_step),
-    .offset_step      (offset_step)
+    .offset_step      (offset_step),
+    .servo_in_use     (servo_in_use)
   );
 
   rfe_ring #(
--- a/rtl/rfe_context.sv
+++ b/rtl/rfe_context.sv
@@ -35,6 +35,7 @@
   output logic [6:0]                ctx_target_a,
   output logic [6:0]                ctx_target_b,
   output logic [63:0]               ctx_servo,
+  output logic                      servo_in_use,
 
   output logic [7:0]                mu_step,
   output logic [6:0]                slicer_threshold,
@@ -176,6 +177,7 @@
   end
 
   assign ctx_load = switch_step[5];
+  assign servo_in_use = entry_in_use[7];
 
   // ---------------------------------------------------------------------------
   // Macro ports
--- a/rtl/rfe_servo.sv
+++ b/rtl/rfe_servo.sv
@@ -28,7 +28,8 @@
   input  logic [8:0]        d1_yq_b_o,
 
   input  logic              ctx_load,
-  input  logic [63:0]       ctx_servo
+  input  logic [63:0]       ctx_servo,
+  input  logic              servo_in_use
 );
 
   typedef enum logic [2:0] {
@@ -147,8 +148,10 @@
   logic              result_due;
   logic              control_clk;
 
-  assign mark_odd = {shift_bits[13:0], bit_e, bit_o} == sam_pattern;
-  assign mark_even = {shift_bits[14:0], bit_e} == sam_pattern;
+  // The pattern is the servo context's only once that context is in use,
+  // so the search is held until the switch has loaded it
+  assign mark_odd = servo_in_use & ({shift_bits[13:0], bit_e, bit_o} == sam_pattern);
+  assign mark_even = servo_in_use & ({shift_bits[14:0], bit_e} == sam_pattern);
   assign mark_found = servo_gate_q & (state == STATE_SEARCH) & (mark_odd | mark_even);
   assign products_due = servo_gate_q & (state == STATE_RESULT) & (count == 5'd0);
   assign sums_due = servo_gate_q & (state == STATE_RESULT) & (count == 5'd1);
