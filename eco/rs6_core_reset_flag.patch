# =============================================================================
# rs6_core_reset_flag.patch : ring core-reset flag set by the pin
# =============================================================================

--- a/rtl/rfe_ring.sv
+++ b/rtl/rfe_ring.sv
@@ -57,12 +57,12 @@
     .q   (ack_seen)
   );
 
-  rfe_sync #(
-    .WIDTH (1)
-  ) u_core_reset_sync (
-    .clk (clk_ring),
-    .d   (rst_core_n),
-    .q   (core_running)
+  // The flag is set by the pin itself, so that no request is taken once
+  // the core reset can act, and released through both stages
+  rfe_reset_flag u_core_reset_sync (
+    .clk   (clk_ring),
+    .rst_n (rst_core_n),
+    .q     (core_running)
   );
 
   assign core_in_reset = ~core_running;
--- a/rtl/rfe_reset_flag.sv
+++ b/rtl/rfe_reset_flag.sv
@@ -0,0 +1,27 @@
+// =============================================================================
+// rfe_reset_flag.sv : reset synchronizer with asynchronous assertion
+// =============================================================================
+
+module rfe_reset_flag (
+  input  logic clk,
+  input  logic rst_n,
+  output logic q
+);
+
+  logic first_stage;
+
+  always_ff @(posedge clk) begin
+    first_stage <= rst_n;
+  end
+
+  // Released only by a clock edge, because the first stage still holds the
+  // low level at the first edge after the pin rises
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      q <= 1'b0;
+    end else begin
+      q <= first_stage;
+    end
+  end
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/rfe_interp.sv",
     "rtl/rfe_interp_reader.sv",
     "rtl/rfe_interp_table.sv",
+    "rtl/rfe_reset_flag.sv",
     "rtl/rfe_reset_sync.sv",
     "rtl/rfe_ring.sv",
     "rtl/rfe_servo.sv",
