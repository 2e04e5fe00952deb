# =============================================================================
# rs6_core_reset_wait.patch : core reset waits for the ring side's flag
# =============================================================================

--- a/rtl/rfe.sv
+++ b/rtl/rfe.sv
@@ -50,10 +50,14 @@
 
   logic core_rst;
   logic ring_rst;
+  logic core_flag;
 
-  rfe_reset_sync u_core_reset (
+  // The core reset waits for the ring side's core-reset flag, so that the
+  // node has stopped taking requests before the core can be in reset
+  rfe_core_reset_sync u_core_reset (
     .clk   (clk_core),
     .rst_n (rst_core_n),
+    .flag  (core_flag),
     .rst   (core_rst)
   );
 
@@ -336,7 +340,8 @@
     .ring_addr       (ring_addr),
     .ring_wdata      (ring_wdata),
     .ring_ack        (ring_ack),
-    .ring_rdata      (ring_rdata)
+    .ring_rdata      (ring_rdata),
+    .core_reset_flag (core_flag)
   );
 
 endmodule
--- a/rtl/rfe_ring.sv
+++ b/rtl/rfe_ring.sv
@@ -21,7 +21,8 @@
   output logic [13:0] ring_addr,
   output logic [63:0] ring_wdata,
   input  logic        ring_ack,
-  input  logic [31:0] ring_rdata
+  input  logic [31:0] ring_rdata,
+  output logic        core_reset_flag
 );
 
   localparam int TAP_MACROS = (EQ_TAPS + 2) / 3;
@@ -66,6 +67,7 @@
   );
 
   assign core_in_reset = ~core_running;
+  assign core_reset_flag = core_in_reset;
 
   // ---------------------------------------------------------------------------
   // Header decode
--- a/rtl/rfe_core_reset_sync.sv
+++ b/rtl/rfe_core_reset_sync.sv
@@ -0,0 +1,30 @@
+// =============================================================================
+// rfe_core_reset_sync.sv : core reset synchronizer that waits for a flag
+// =============================================================================
+
+module rfe_core_reset_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic flag,
+  output logic rst
+);
+
+  logic flag_stage;
+  logic released;
+
+  // The flag is asynchronous too and is sampled once, and its sample
+  // joins the pin's synchronizer at the second stage
+  always_ff @(posedge clk) begin
+    flag_stage <= flag;
+  end
+
+  rfe_reset_join u_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .allow (flag_stage),
+    .q     (released)
+  );
+
+  assign rst = ~released;
+
+endmodule
--- a/rtl/rfe_reset_join.sv
+++ b/rtl/rfe_reset_join.sv
@@ -0,0 +1,21 @@
+// =============================================================================
+// rfe_reset_join.sv : reset synchronizer entering reset on a second condition
+// =============================================================================
+
+module rfe_reset_join (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic allow,
+  output logic q
+);
+
+  logic first_stage;
+
+  // The pin is sampled like data. The second stage enters reset only while
+  // allow is high, and leaves it on the pin alone.
+  always_ff @(posedge clk) begin
+    first_stage <= rst_n;
+    q <= first_stage | ~allow;
+  end
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -8,6 +8,7 @@
     "rtl/rfe_clock_gate.sv",
     "rtl/rfe_context.sv",
     "rtl/rfe_context_stage.sv",
+    "rtl/rfe_core_reset_sync.sv",
     "rtl/rfe_eq.sv",
     "rtl/rfe_eq_accumulator.sv",
     "rtl/rfe_eq_booth_encoder.sv",
@@ -22,6 +23,7 @@
     "rtl/rfe_interp.sv",
     "rtl/rfe_interp_reader.sv",
     "rtl/rfe_interp_table.sv",
+    "rtl/rfe_reset_join.sv",
     "rtl/rfe_reset_sync.sv",
     "rtl/rfe_ring.sv",
     "rtl/rfe_servo.sv",
