diff -ru a/rtl/control_registers.v b/rtl/control_registers.v
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -3,6 +3,7 @@
 module control_registers (
     input  wire               clk,
     input  wire               reset_n,
+    input  wire               status_reset_n,
     input  wire               scan_en,
     input  wire               access_valid,
     input  wire               access_second,
@@ -128,6 +129,8 @@
     end
 
     // Keep the FIFO flags until written with ones
+    // The flags clear on status_reset_n, which lasts one cycle longer than reset_n, until the
+    // landed lane flags are clear after a core reset.
     reg [7:0] overflow_flags;
     reg [7:0] underflow_flags;
 
@@ -135,7 +138,7 @@
     wire [7:0] clear_underflow = write_flags ? access_wdata[15:8] : 8'd0;
 
     always @(posedge clk) begin
-        if (!reset_n) begin
+        if (!status_reset_n) begin
             overflow_flags  <= 8'd0;
             underflow_flags <= 8'd0;
         end else begin
diff -ru a/rtl/cottontail_tr.v b/rtl/cottontail_tr.v
--- a/rtl/cottontail_tr.v
+++ b/rtl/cottontail_tr.v
@@ -103,6 +103,17 @@
         lane_core_rst_n    <= {8{core_reset_stage_n}};
     end
 
+    // Hold the registers that take a landed lane status, and that a core reset clears, in
+    // reset for one more cycle
+    // A lane registers its core reset once more, and the top lands its status once more, so
+    // a status that the lanes' reset clears is clear at the top one cycle after the top logic
+    // leaves reset.
+    reg lane_status_reset_n;
+
+    always @(posedge core_clock) begin
+        lane_status_reset_n <= core_reset_n;
+    end
+
     // Lane buses
     wire [MU_BITS-1:0] mu;
     wire               skip;
@@ -572,6 +583,7 @@
     control_registers u_registers (
         .clk             (core_clock),
         .reset_n         (core_reset_n),
+        .status_reset_n  (core_reset_n && lane_status_reset_n),
         .scan_en         (scan_en),
         .access_valid    (access_valid),
         .access_second   (access_second),
