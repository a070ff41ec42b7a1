--- a/tb/cottontail_tr_tb.sv
+++ b/tb/cottontail_tr_tb.sv
@@ -2643,6 +2643,114 @@
         end
     endtask
 
+    // FIFO flags through a core reset shorter than a cycle (interface, Registers:
+    // the reset values are set by a core reset, and FLAGS resets to 0). The lane
+    // clocks run ahead of core_clk until an overflow flag stands in every lane,
+    // core_rst_n falls and rises between two rising core_clk edges, and the lanes
+    // restart centred. FLAGS, FREQ and the capture state, which take lane outputs,
+    // must then read their reset values.
+    localparam real SHORT_RESET_DELAY_NS = 0.3;
+    localparam real SHORT_RESET_WIDTH_NS = 0.3;
+    localparam real FLAG_WANDER_WORDS    = 6.0;
+    localparam integer FLAG_WANDER_CYCLES = 600;
+
+    task automatic test_flags_short_core_reset();
+        integer lane;
+        integer n;
+        integer tries;
+        real edge_time;
+        real fall_time;
+        real rise_time;
+        reg [31:0] data;
+        reg [31:0] flags;
+        reg [31:0] freq;
+        reg [31:0] capture;
+
+        // The closed loop moves mu, so the samples are not checked
+        eq_mode = EQ_OFF;
+        wait_eq_valid(300, "short core reset: lanes running");
+        write_register(REG_FLAGS, 32'hFFFF);
+        expect_register(REG_FLAGS, 32'hFFFF, 32'h0, "short core reset: FLAGS before the wander");
+
+        // Integrator on, so that FREQ leaves its reset value
+        write_register(REG_LOOP, 32'h1400);
+
+        // Every lane clock gains FLAG_WANDER_WORDS words on core_clk, the fill
+        // rising from eight or nine words to fourteen or more
+        for (n = 0; n < FLAG_WANDER_CYCLES; n = n + 1) begin
+            @(negedge core_clk);
+            for (lane = 0; lane < LANES; lane = lane + 1) begin
+                lane_phase[lane] = lane_phase[lane] - FLAG_WANDER_WORDS * period_ns / FLAG_WANDER_CYCLES;
+            end
+        end
+        wait_word(future_word() + 4);
+        note($sformatf("short core reset: lane clocks %.1f words ahead, lane phases %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f ns",
+                       FLAG_WANDER_WORDS, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3],
+                       lane_phase[4], lane_phase[5], lane_phase[6], lane_phase[7]));
+
+        // A flag that a write of ones leaves set stands in its lane
+        write_register(REG_FLAGS, 32'hFFFF);
+        read_register(REG_FLAGS, data);
+        note($sformatf("short core reset: FLAGS 0x%h after a write of ones, standing flags", data[15:0]));
+        if (data[15:0] !== 16'h00FF) begin
+            fail($sformatf("short core reset: FLAGS 0x%h before the pulse, not an overflow flag standing in every lane",
+                           data[15:0]));
+        end
+
+        // Capture armed to trigger on a FIFO flag, which the standing flags start
+        write_register(REG_CAPTURE, 32'h21);
+        read_register(REG_CAPTURE, data);
+        note($sformatf("short core reset: CAPTURE state %0d before the pulse", data[9:8]));
+        if (data[9:8] != CAPTURE_RUNNING && data[9:8] != CAPTURE_STOPPED) begin
+            fail($sformatf("short core reset: CAPTURE state %0d before the pulse, the standing flags did not trigger it",
+                           data[9:8]));
+        end
+        read_register(REG_FREQ, data);
+        note($sformatf("short core reset: FREQ 0x%h before the pulse", data[15:0]));
+        if (data[15:0] === 16'h0) begin
+            fail("short core reset: FREQ reads 0 before the pulse, so its reset value after it shows nothing");
+        end
+
+        // core_rst_n low for SHORT_RESET_WIDTH_NS, between two rising core_clk edges
+        @(posedge core_clk);
+        edge_time = $realtime;
+        #(SHORT_RESET_DELAY_NS);
+        fall_time = $realtime;
+        core_reset_pulse(SHORT_RESET_WIDTH_NS);
+        rise_time = $realtime;
+        note($sformatf("short core reset: core_rst_n low from %.2f to %.2f ns after a rising core_clk edge",
+                       fall_time - edge_time, rise_time - edge_time));
+        if (rise_time - edge_time >= period_ns) begin
+            fail("short core reset: the pulse did not end before the next rising core_clk edge");
+        end
+
+        // The lanes stop, and after the bridge's reset handshake restart; read
+        // 50 cycles into the restarted run
+        wait_eq_low(20, "short core reset: lanes stop");
+        wait_bus_ready(20, tries);
+        wait_eq_valid(300, "short core reset: restart");
+        wait_core_cycles(50);
+        read_register(REG_FLAGS, flags);
+        read_register(REG_FREQ, freq);
+        read_register(REG_CAPTURE, capture);
+        note($sformatf("short core reset: FLAGS 0x%h, FREQ 0x%h, CAPTURE state %0d 50 cycles into the restarted run",
+                       flags[15:0], freq[15:0], capture[9:8]));
+        if (flags[15:0] !== 16'h0) begin
+            fail($sformatf("short core reset: FLAGS 0x%h after a %.2f ns core reset between two core_clk edges, not 0x0000",
+                           flags[15:0], SHORT_RESET_WIDTH_NS));
+        end
+        if (freq[15:0] !== 16'h0) begin
+            fail($sformatf("short core reset: FREQ 0x%h after the pulse, not 0x0000", freq[15:0]));
+        end
+        if (capture[9:8] !== CAPTURE_IDLE) begin
+            fail($sformatf("short core reset: CAPTURE state %0d after the pulse, not IDLE", capture[9:8]));
+        end
+
+        // The restarted lanes keep their fill in range, so no flag stands
+        write_register(REG_FLAGS, 32'hFFFF);
+        check_flags_clear("short core reset: restarted lanes");
+    endtask
+
     // Scan mode with scan_en low: the functional clocks stop and every clock
     // mux selects scan_clk, on which the lanes and the top must keep working
     task automatic test_scan_clock();
@@ -2747,6 +2855,7 @@
             "core_reset": begin
                 test_core_reset();
                 test_slips_core_reset();
+                test_flags_short_core_reset();
             end
             "bridge":      test_bridge();
             "bus_reset":   test_bus_reset();
