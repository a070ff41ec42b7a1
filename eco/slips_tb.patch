--- a/tb/cottontail_tr_tb.sv
+++ b/tb/cottontail_tr_tb.sv
@@ -15,6 +15,7 @@
     localparam [15:0] REG_FREQ        = 16'h0018;
     localparam [15:0] REG_PHASE       = 16'h001C;
     localparam [15:0] REG_CAPTURE_PTR = 16'h0020;
+    localparam [15:0] REG_SLIPS       = 16'h0024;
     localparam [15:0] TRACE_BASE      = 16'h2000;
     localparam [15:0] CAPTURE_BASE    = 16'h4000;
     localparam [31:0] ID_VALUE        = 32'h43545201;
@@ -47,6 +48,11 @@
 
     localparam integer MAX_ERRORS = 12;
 
+    // A slip that the accumulator issues in core cycle n reaches eq_skip or
+    // eq_stuff in cycle n + 7, with the word of the mu issued beside it
+    localparam integer SLIP_TO_EQ = 7;
+    localparam integer SLIP_HISTORY = 8192;
+
     // Run settings. Shared state is set at its declaration and never at time 0
     // in the main process, because Verilator folded such writes into later
     // reads of the main process and missed the updates of other processes.
@@ -606,6 +612,12 @@
     integer slip_last_cycle = -10;
     integer eq_case_errors = 0;
 
+    // Slips seen at the equalizer, by core cycle
+    integer seen_skips = 0;
+    integer seen_stuffs = 0;
+    integer skips_by_cycle [0:SLIP_HISTORY-1] = '{default: 0};
+    integer stuffs_by_cycle [0:SLIP_HISTORY-1] = '{default: 0};
+
     reg [15:0] freq_expect [0:15];
     bit        freq_pending [0:15] = '{default: 1'b0};
 
@@ -756,8 +768,10 @@
                 if (eq_skip === 1'b1 || eq_stuff === 1'b1) begin
                     if (eq_skip === 1'b1) begin
                         slip_skips = slip_skips + 1;
+                        seen_skips = seen_skips + 1;
                     end else begin
                         slip_stuffs = slip_stuffs + 1;
+                        seen_stuffs = seen_stuffs + 1;
                     end
                     if (slip_last_cycle == core_cycle - 1) begin
                         slip_adjacent = slip_adjacent + 1;
@@ -797,6 +811,10 @@
                     fail("eq_data, eq_skip or eq_stuff not zero while eq_valid is low");
                 end
             end
+
+            // Record the slips seen up to this cycle
+            skips_by_cycle[core_cycle % SLIP_HISTORY] = seen_skips;
+            stuffs_by_cycle[core_cycle % SLIP_HISTORY] = seen_stuffs;
         end
     end
 
@@ -1311,6 +1329,9 @@
         eq_mode = EQ_CASE;
         randomize_lane_phases(1.0);
         bring_up(case_config[1]);
+        if (name == "slips") begin
+            check_slips_case(name);
+        end
         compare_case(name, name);
     endtask
 
@@ -1412,6 +1433,7 @@
         slip_last_cycle = -10;
         bring_up(case_config[1]);
         eq_drop_allowed = 0;
+        check_slips_case(what);
         compare_case(name, what);
     endtask
 
@@ -2133,6 +2155,7 @@
         expect_register(REG_FLAGS, 32'hFFFF, 32'h0, "FLAGS");
         expect_register(REG_FREQ, 32'hFFFF, 32'h0, "FREQ with the loop open");
         expect_register(REG_PHASE, 32'hFFFF, PHASE_RESET, "PHASE reset value");
+        expect_register(REG_SLIPS, 32'hFFFF_FFFF, 32'h0, "SLIPS reset value");
 
         // LOOP holds its fields, disabled gains keep the loop open
         write_register(REG_LOOP, 32'h0F0F);
@@ -2153,6 +2176,11 @@
             fail($sformatf("equalizer samples still follow phase 0x%h", eq_phi));
         end
 
+        // SLIPS idle, cleared by any write
+        expect_register(REG_SLIPS, 32'hFFFF_FFFF, 32'h0, "SLIPS after steps that do not slip");
+        write_register(REG_SLIPS, 32'hFFFF_FFFF);
+        expect_register(REG_SLIPS, 32'hFFFF_FFFF, 32'h0, "SLIPS after a write of ones");
+
         // CAPTURE enables read back, states advance
         write_register(REG_CAPTURE, 32'h30);
         expect_register(REG_CAPTURE, 32'h330, 32'h030, "CAPTURE trigger enables");
@@ -2179,7 +2207,8 @@
         expect_register(REG_PHASE, 32'hFFFF, PHASE_RESET - 1024, "PHASE after write");
 
         // Unmapped addresses
-        expect_error_read(16'h0024, "unmapped 0x0024");
+        expect_error_read(16'h0028, "unmapped 0x0028");
+        expect_error_read(16'h003C, "unmapped 0x003C");
         expect_error_read(16'h1000, "unmapped 0x1000");
         expect_error_read(16'h2400, "unmapped 0x2400");
         expect_error_read(16'hA000, "unmapped 0xA000");
@@ -2234,6 +2263,386 @@
         check_flags_clear("registers");
     endtask
 
+    // SLIPS register
+
+    function automatic [31:0] slips_value(input integer skips, input integer stuffs);
+        reg [7:0] skip_count;
+        reg [7:0] stuff_count;
+        skip_count = (skips > 255) ? 8'd255 : skips[7:0];
+        stuff_count = (stuffs > 255) ? 8'd255 : stuffs[7:0];
+        return {16'h0, stuff_count, skip_count};
+    endfunction
+
+    // Slips issued in core cycles first to last, as seen at the equalizer
+    function automatic integer seen_slips(input bit stuffs, input integer first, input integer last);
+        if (stuffs) begin
+            return stuffs_by_cycle[(last + SLIP_TO_EQ) % SLIP_HISTORY] -
+                   stuffs_by_cycle[(first + SLIP_TO_EQ - 1) % SLIP_HISTORY];
+        end
+        return skips_by_cycle[(last + SLIP_TO_EQ) % SLIP_HISTORY] -
+               skips_by_cycle[(first + SLIP_TO_EQ - 1) % SLIP_HISTORY];
+    endfunction
+
+    // Slips of the model's expected rows first to last, from bits 896 (skip)
+    // and 897 (stuff). Row r reaches the equalizer in cycle eq_first_cycle + r,
+    // so its slip was issued SLIP_TO_EQ cycles earlier, and a read performed in
+    // cycle n counts the rows up to case_row(n).
+    function automatic integer case_slips(input bit stuffs, input integer first_row, input integer last_row);
+        integer row;
+        integer count;
+        count = 0;
+        for (row = (first_row < 0) ? 0 : first_row; row <= last_row && row < expected_rows; row = row + 1) begin
+            count = count + (stuffs ? expected[row][897] : expected[row][896]);
+        end
+        return count;
+    endfunction
+
+    function automatic integer case_row(input integer cycle);
+        return cycle + SLIP_TO_EQ - eq_first_cycle;
+    endfunction
+
+    // Every access starts access_lead cycles after the falling hclk edge that
+    // starts its transfer, in a cycle of the same value modulo 4
+    integer access_lead = -1;
+    integer access_phase = 0;
+
+    // Start a transfer at the falling hclk edge that puts its access into core
+    // cycle target (at the next edge when target is negative), and give the
+    // cycle in which access_valid is high. The slave raises its request at the
+    // second rising hclk edge and the bridge starts the access three core_clk
+    // edges later. Two idle bus cycles first let the last acknowledge fall,
+    // which the slave would otherwise wait for.
+    task automatic timed_access(input bit write, input [15:0] address, input [31:0] wdata, input integer target,
+                                output [31:0] rdata, output integer cycle);
+        integer start;
+        integer found;
+        bit error;
+        repeat (2) @(negedge hclk);
+        while (target >= 0 && core_cycle + access_lead < target) begin
+            @(negedge hclk);
+        end
+        start = core_cycle;
+        fork
+            begin
+                repeat (2) @(posedge hclk);
+                repeat (3) @(posedge core_clk);
+                found = core_cycle + 1;
+            end
+            ahb_transfer(write, address, wdata, 3'b010, 1, rdata, error);
+        join
+        cycle = found;
+        if (error) begin
+            fail($sformatf("timed %s of 0x%h got ERROR", pick(write, "write", "read"), address));
+        end
+        if (access_lead < 0) begin
+            access_lead = cycle - start;
+            access_phase = cycle % 4;
+            note($sformatf("timed accesses start %0d core cycles after their transfer", access_lead));
+        end else if (cycle - start != access_lead) begin
+            fail($sformatf("timed access started %0d cycles after its transfer, not %0d", cycle - start, access_lead));
+        end
+        if (target >= 0 && cycle != target) begin
+            fail($sformatf("timed access in cycle %0d missed its target cycle %0d", cycle, target));
+        end
+    endtask
+
+    // Earliest reachable access cycle
+    function automatic integer earliest_access();
+        integer cycle;
+        cycle = core_cycle + 12 + access_lead;
+        return cycle + (access_phase - cycle % 4 + 4) % 4;
+    endfunction
+
+    localparam integer READ_NOW       = 0;
+    localparam integer READ_AT_SKIP   = 1;
+    localparam integer READ_AT_STUFF  = 2;
+    localparam integer WRITE_AT_SKIP  = 3;
+    localparam integer WRITE_AT_STUFF = 4;
+    localparam integer WRITE_QUIET    = 5;
+
+    // Order of the accesses while a case runs, continued from case to case
+    integer slips_plan [0:8] = '{READ_NOW, READ_AT_SKIP, WRITE_AT_STUFF, READ_NOW, READ_AT_STUFF,
+                                 WRITE_AT_SKIP, READ_NOW, WRITE_QUIET, READ_NOW};
+    integer slips_step = 0;
+    bit [5:0] slips_met = '0;
+
+    // First cycle from earliest on in which the case issues the slip that kind
+    // asks for, or -1 once the rows run out
+    function automatic integer case_target(input integer kind, input integer earliest);
+        integer cycle;
+        reg [1:0] flags;
+        for (cycle = earliest; case_row(cycle) < expected_rows; cycle = cycle + 4) begin
+            flags = expected[case_row(cycle)][897:896];
+            if (kind == READ_NOW ||
+                ((kind == READ_AT_SKIP || kind == WRITE_AT_SKIP) && flags == 2'b01) ||
+                ((kind == READ_AT_STUFF || kind == WRITE_AT_STUFF) && flags == 2'b10) ||
+                (kind == WRITE_QUIET && flags == 2'b00)) begin
+                return cycle;
+            end
+        end
+        return -1;
+    endfunction
+
+    // Read and clear SLIPS while a case runs from a core reset, and compare
+    // every read with the slip flags of the model's expected rows
+    task automatic check_slips_case(input string what);
+        integer kind;
+        integer target;
+        integer cycle;
+        integer row;
+        integer cleared_row;
+        integer accesses;
+        reg [31:0] data;
+        reg [31:0] want;
+        bit write;
+        bit more;
+        cleared_row = 0;
+        accesses = 0;
+        more = 1;
+        wait (eq_first_cycle >= 0);
+        while (more) begin
+            kind = slips_plan[slips_step % 9];
+            write = kind >= WRITE_AT_SKIP;
+            target = -1;
+            if (access_lead >= 0) begin
+                target = case_target(kind, earliest_access());
+            end
+            if (access_lead >= 0 && target < 0) begin
+                more = 0;
+            end else begin
+                timed_access(write, REG_SLIPS, 32'hFFFF_FFFF ^ slips_step, target, data, cycle);
+                row = case_row(cycle);
+                if (target >= 0) begin
+                    slips_met[kind] = 1;
+                end
+                if (write) begin
+                    cleared_row = row;
+                    note($sformatf("%s: SLIPS written in cycle %0d (row %0d, skip %b stuff %b)", what, cycle, row,
+                                   expected[row][896], expected[row][897]));
+                end else begin
+                    want = slips_value(case_slips(0, cleared_row, row), case_slips(1, cleared_row, row));
+                    note($sformatf("%s: SLIPS read in cycle %0d (row %0d, skip %b stuff %b): 0x%h, model 0x%h", what,
+                                   cycle, row, expected[row][896], expected[row][897], data, want));
+                    if (data !== want) begin
+                        fail($sformatf("%s: SLIPS 0x%h, the model's rows %0d to %0d give 0x%h", what, data,
+                                       cleared_row, row, want));
+                    end
+                end
+                slips_step = slips_step + 1;
+                accesses = accesses + 1;
+            end
+        end
+        note($sformatf("%s: %0d SLIPS accesses checked against the model", what, accesses));
+    endtask
+
+    // Read SLIPS at a timed access and compare with the slips seen at the
+    // equalizer since the cycle of the last clear
+    task automatic expect_seen_slips(input integer cleared, input integer target, input string what,
+                                     output integer cycle, output integer skips, output integer stuffs,
+                                     output [31:0] data);
+        reg [31:0] want;
+        timed_access(0, REG_SLIPS, 32'h0, target, data, cycle);
+        wait (core_cycle > cycle + SLIP_TO_EQ);
+        skips = seen_slips(0, cleared, cycle);
+        stuffs = seen_slips(1, cleared, cycle);
+        want = slips_value(skips, stuffs);
+        if (data !== want) begin
+            fail($sformatf("%s: SLIPS 0x%h in cycle %0d, %0d skips and %0d stuffs seen since cycle %0d", what, data,
+                           cycle, skips, stuffs, cleared));
+        end
+    endtask
+
+    // Phase of the open loop in a cycle, from a phase read in an earlier cycle
+    function automatic integer drift_phase(input integer phase, input integer phase_cycle, input integer drift,
+                                           input integer cycle);
+        longint value;
+        value = (longint'(phase) + longint'(drift) * (cycle - phase_cycle)) % 65536;
+        return (value < 0) ? value + 65536 : value;
+    endfunction
+
+    // Move the open-loop phase with one STEP write so that the drift slips in
+    // the returned cycle, which a timed access can start in
+    task automatic place_drift_slip(inout integer phase, input integer phase_cycle, input integer drift,
+                                    output integer target);
+        integer step_cycle;
+        integer wanted;
+        integer change;
+        reg [31:0] data;
+        step_cycle = earliest_access();
+        target = step_cycle + 48;
+        wanted = (drift > 0) ? drift / 2 : 65535 + drift / 2;
+        change = (wanted - drift_phase(phase, phase_cycle, drift, target) + 65536) % 65536;
+        if (change > 32767) begin
+            change = change - 65536;
+        end
+        timed_access(1, REG_STEP, change & 32'hFFFF, step_cycle, data, step_cycle);
+        phase = (phase + change + 65536) % 65536;
+    endtask
+
+    // Both counts up to their stop at 255 and through hresetn, then writes and
+    // reads that meet a slip while the counts stand at 255
+    task automatic test_slips_limit();
+        integer cleared;
+        integer cycle;
+        integer skips;
+        integer stuffs;
+        integer reads;
+        integer drift;
+        integer phase;
+        integer phase_cycle;
+        integer target;
+        integer n;
+        reg [31:0] data;
+        bit error;
+
+        // Count with the loop closed, hresetn pulsed once along the way
+        timed_access(1, REG_SLIPS, 32'h0, -1, data, cleared);
+        skips = 0;
+        stuffs = 0;
+        reads = 0;
+        while ((skips < 260 || stuffs < 260) && reads < 100) begin
+            expect_seen_slips(cleared, -1, "slips up to the limit", cycle, skips, stuffs, data);
+            reads = reads + 1;
+            if (reads % 8 == 0) begin
+                note($sformatf("slips up to the limit: %0d skips and %0d stuffs seen, SLIPS checked %0d times",
+                               skips, stuffs, reads));
+            end
+            if (reads == 4) begin
+                @(negedge hclk);
+                hresetn = 0;
+                bus_idle();
+                repeat (3) @(negedge hclk);
+                hresetn = 1;
+                ahb_transfer(1, REG_SLIPS, 32'h0, 3'b010, 1, data, error);
+                note($sformatf("SLIPS write in the first cycle after hresetn, at %0d skips and %0d stuffs: %s", skips,
+                               stuffs, pick(error, "ERROR", "OKAY")));
+                if (!error) begin
+                    fail("SLIPS write in the first cycle after hresetn got OKAY during the synchronizer release");
+                end
+            end
+        end
+        if (skips < 260 || stuffs < 260) begin
+            fail($sformatf("only %0d skips and %0d stuffs after %0d reads", skips, stuffs, reads));
+            return;
+        end
+        note($sformatf("slips up to the limit: SLIPS 0x%h after %0d skips and %0d stuffs", slips_value(skips, stuffs),
+                       skips, stuffs));
+
+        // Open the loop, which then slips at the rate of the frozen integrator
+        write_register(REG_LOOP, 32'h0);
+        wait_core_cycles(20);
+        expect_seen_slips(cleared, -1, "slips at the limit", cycle, skips, stuffs, data);
+        read_register(REG_FREQ, data);
+        drift = sign16(data[15:0]);
+        if (drift == 0) begin
+            fail("the open loop does not drift");
+            return;
+        end
+        timed_access(0, REG_PHASE, 32'h0, -1, data, phase_cycle);
+        phase = data[15:0];
+        phase_cycle = phase_cycle + 1;
+        note($sformatf("open loop: drift %0d a cycle, PHASE 0x%h in cycle %0d", drift, phase, phase_cycle));
+
+        // Clear in the cycle of a slip while both counts stand at 255, then
+        // read in the cycle of a later slip
+        for (n = 0; n < 2; n = n + 1) begin
+            place_drift_slip(phase, phase_cycle, drift, target);
+            if (n == 0) begin
+                timed_access(1, REG_SLIPS, 32'hFFFF_FFFF, target, data, cycle);
+                cleared = cycle;
+                expect_seen_slips(cleared, -1, "write in the cycle of a slip at 255", cycle, skips, stuffs, data);
+                note($sformatf("write in the cycle of a %s at 255: SLIPS then reads 0x%h", pick(drift > 0, "stuff", "skip"),
+                               data));
+            end else begin
+                expect_seen_slips(cleared, target, "read in the cycle of a slip", cycle, skips, stuffs, data);
+                note($sformatf("read in the cycle of a %s: SLIPS 0x%h", pick(drift > 0, "stuff", "skip"), data));
+            end
+            if (seen_slips(drift > 0, target, target) != 1) begin
+                fail($sformatf("no %s seen in cycle %0d, where the drift puts one", pick(drift > 0, "stuff", "skip"), target));
+            end
+        end
+
+        if (slips_met[5:1] != 5'b11111) begin
+            fail($sformatf("the cases met too few slips with SLIPS accesses (0x%h)", slips_met));
+        end
+    endtask
+
+    // Bench copy of the phase while both gains are off, and the slips that STEP gives
+    integer known_phase = PHASE_RESET;
+    integer stepped_skips = 0;
+    integer stepped_stuffs = 0;
+
+    task automatic write_step(input integer change);
+        write_register(REG_STEP, change & 32'hFFFF);
+        known_phase = known_phase + change;
+        if (known_phase > 65535) begin
+            known_phase = known_phase - 65536;
+            stepped_stuffs = stepped_stuffs + 1;
+        end else if (known_phase < 0) begin
+            known_phase = known_phase + 65536;
+            stepped_skips = stepped_skips + 1;
+        end
+    endtask
+
+    // Issue exactly one slip with STEP writes. STEP is signed, so 0x8000 is a
+    // step of -32768 and never stuffs.
+    task automatic step_slip(input bit stuff);
+        if (stuff) begin
+            while (known_phase <= 32768) begin
+                write_step(32767);
+            end
+            write_step(65536 - known_phase);
+        end else begin
+            while (known_phase >= 32768) begin
+                write_step(-32767);
+            end
+            write_step(-(known_phase + 1));
+        end
+    endtask
+
+    // SLIPS through core_rst_n alone: cleared, and refused in the first cycle after it
+    task automatic test_slips_core_reset();
+        integer round;
+        integer tries;
+        reg [31:0] data;
+        bit error;
+
+        // STEP slips would shift the coded samples
+        eq_mode = EQ_OFF;
+        expect_register(REG_SLIPS, 32'hFFFF_FFFF, 32'h0, "SLIPS with no slip since the last core reset");
+        read_register(REG_PHASE, data);
+        known_phase = data[15:0];
+        stepped_skips = 0;
+        stepped_stuffs = 0;
+        for (round = 0; round < 2; round = round + 1) begin
+            step_slip(1);
+            step_slip(0);
+            step_slip(round == 0);
+            expect_register(REG_SLIPS, 32'hFFFF_FFFF, slips_value(stepped_skips, stepped_stuffs),
+                            "SLIPS counting STEP slips");
+            note($sformatf("SLIPS before core reset %0d: %0d skips and %0d stuffs", round, stepped_skips, stepped_stuffs));
+
+            core_reset_pulse(random_real(2.0, 10.0));
+            ahb_transfer(round == 0, REG_SLIPS, 32'h0, 3'b010, 0, data, error);
+            note($sformatf("SLIPS %s in the first cycle after core reset: %s", pick(round == 0, "write", "read"),
+                           pick(error, "ERROR", "OKAY")));
+            if (!error) begin
+                fail("SLIPS access in the first cycle after core reset got OKAY before the reset handshake ended");
+            end
+            wait_bus_ready(20, tries);
+            expect_register(REG_SLIPS, 32'hFFFF_FFFF, 32'h0, "SLIPS after core reset");
+
+            // Count again from the reset phase
+            known_phase = PHASE_RESET;
+            stepped_skips = 0;
+            stepped_stuffs = 0;
+            step_slip(round == 1);
+            expect_register(REG_SLIPS, 32'hFFFF_FFFF, slips_value(stepped_skips, stepped_stuffs),
+                            "SLIPS counting again after core reset");
+            expect_register(REG_PHASE, 32'hFFFF, known_phase, "PHASE after STEP slips");
+        end
+    endtask
+
     // Scan mode with scan_en low: the functional clocks stop and every clock
     // mux selects scan_clk, on which the lanes and the top must keep working
     task automatic test_scan_clock();
@@ -2328,13 +2737,17 @@
             "slips": begin
                 test_case("slips");
                 test_case_after_core_reset("slips");
+                test_slips_limit();
             end
             "full_scale":  test_case("full_scale");
             "latency":     test_latency();
             "wander":      test_wander(0);
             "overflow":    test_wander(1);
             "lane_reset":  test_lane_reset();
-            "core_reset":  test_core_reset();
+            "core_reset": begin
+                test_core_reset();
+                test_slips_core_reset();
+            end
             "bridge":      test_bridge();
             "bus_reset":   test_bus_reset();
             "memory":      test_memory();
