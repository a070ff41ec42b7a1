diff -ru a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -48,10 +48,10 @@
     // Decode the address phase
     wire [3:0] index              = haddr[5:2];
     wire       word_access        = hsize == 3'b010 && haddr[1:0] == 2'b00;
-    wire       register_space     = haddr[15:6] == 10'd0 && index <= 4'd8;
+    wire       register_space     = haddr[15:6] == 10'd0 && index <= 4'd9;
     wire       trace_space        = haddr[15:10] == 6'b001000;
     wire       capture_space      = haddr[15:11] >= 5'd8 && haddr[15:11] <= 5'd19;
-    wire       read_only_register = index == 4'd0 || index == 4'd4 || index >= 4'd6;
+    wire       read_only_register = index == 4'd0 || index == 4'd4 || (index >= 4'd6 && index <= 4'd8);
     wire       register_legal     = register_space && !(hwrite && read_only_register);
     wire       memory_legal       = (trace_space || capture_space) && !hwrite;
     wire       legal              = word_access && (register_legal || memory_legal);
diff -ru a/rtl/control_registers.v b/rtl/control_registers.v
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -36,7 +36,9 @@
     input  wire [7:0]         overflow,
     input  wire [7:0]         underflow,
     input  wire [15:0]        freq_err,
-    input  wire [15:0]        phase
+    input  wire [15:0]        phase,
+    input  wire               skip,
+    input  wire               stuff
 );
 
     localparam [3:0] ID          = 4'd0;
@@ -48,6 +50,7 @@
     localparam [3:0] FREQ        = 4'd6;
     localparam [3:0] PHASE       = 4'd7;
     localparam [3:0] CAPTURE_PTR = 4'd8;
+    localparam [3:0] SLIPS       = 4'd9;
 
     localparam [31:0] ID_VALUE = 32'h43545201;
 
@@ -67,6 +70,7 @@
     wire write_step     = register_write && index == STEP;
     wire write_capture  = register_write && index == CAPTURE;
     wire write_flags    = register_write && index == FLAGS;
+    wire write_slips    = register_write && index == SLIPS;
 
     // Admit RAM reads only while the RAM is not written
     wire capture_readable = capture_state == CAPTURE_IDLE || capture_state == CAPTURE_STOPPED;
@@ -140,6 +144,27 @@
         end
     end
 
+    // Count the slips since the last clearing write
+    // A slip in the cycle of the write is counted after the clear, so that none is lost
+    // there. Each count stops at 255.
+    reg [7:0] skip_count;
+    reg [7:0] stuff_count;
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            skip_count  <= 8'd0;
+            stuff_count <= 8'd0;
+        end else if (write_slips) begin
+            skip_count  <= {7'd0, skip};
+            stuff_count <= {7'd0, stuff};
+        end else begin
+            if (skip && skip_count != 8'd255)
+                skip_count <= skip_count + 8'd1;
+            if (stuff && stuff_count != 8'd255)
+                stuff_count <= stuff_count + 8'd1;
+        end
+    end
+
     // Read the registers
     reg [31:0] register_value;
 
@@ -153,6 +178,7 @@
             FREQ:        register_value = {16'd0, freq_err};
             PHASE:       register_value = {16'd0, phase};
             CAPTURE_PTR: register_value = {24'd0, capture_pointer};
+            SLIPS:       register_value = {16'd0, stuff_count, skip_count};
             default:     register_value = 32'd0;
         endcase
     end
diff -ru a/rtl/cottontail_tr.v b/rtl/cottontail_tr.v
--- a/rtl/cottontail_tr.v
+++ b/rtl/cottontail_tr.v
@@ -603,7 +603,9 @@
         .overflow        (overflow),
         .underflow       (underflow),
         .freq_err        (freq_err),
-        .phase           (phase)
+        .phase           (phase),
+        .skip            (skip),
+        .stuff           (stuff)
     );
 
     // Bus crossing
