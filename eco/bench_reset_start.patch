bench_reset_start.patch : datapath reset and BIST start in one write across a running BIST

diff --git a/tb/fbc_tb.sv b/tb/fbc_tb.sv
index 4c53f8d..247a7d5 100644
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -1926,6 +1926,171 @@ module fbc_tb;
             bist_restart_at('{offset});
     endtask
 
+    // Datapath reset and BIST start in one write, placed on a ring cycle. Capture is open from the
+    // reset to the next boundary and closes there for the BIST that the write starts.
+    task automatic reset_and_start_at(input longint cycle, input string what, output real written);
+        logic [15:0]  control;
+        ring_result_t result;
+        int           serial;
+        control = {14'd0, shadow_enables} | CONTROL_DATAPATH_RESET | CONTROL_BIST_START;
+        while (ring_cycle < cycle - 4)
+            @(posedge ring_bench_clk);
+        ring_acquire();
+        if (ring_cycle + 1 >= cycle)
+            fail($sformatf("bench timing: %s missed its ring cycle", what));
+        serial = ring_queue(ring_frame(1'b1, ADDRESS_CONTROL, control), 1, cycle, 0);
+        written = $realtime + real'(cycle - ring_cycle) * ring_period;
+        note_reset(1'b0, 40.0 * ring_period);
+        replan(1'b0);
+        capture_closing = 1'b1;
+        closed_words = 0;
+        ring_wait(serial, result);
+        ring_lock = 1'b0;
+        if (result.lost)
+            fail($sformatf("%s was lost", what));
+        else
+            ring_check_reply(1'b1, ADDRESS_CONTROL, control, result.frame);
+    endtask
+
+    // A whole BIST after the write, with clean results and capture closed
+    task automatic check_bist_after_reset(real written, string what);
+        logic [15:0] status;
+        real         taken;
+        status = '0;
+        while (status[3] !== 1'b1 && $realtime < written + 100000.0)
+            ring_read(ADDRESS_STATUS, status);
+        taken = ($realtime - written) / 1000.0;
+        if (status[3] !== 1'b1) begin
+            fail($sformatf("%s: STATUS %04h after 100.0 us, BIST never ran", what, status));
+        end else begin
+            note($sformatf("%s: BIST done %0.1f us after the write", what, taken));
+            if (status[3:0] !== 4'hA)
+                fail($sformatf("%s: STATUS %04h when BIST was done", what, status));
+            if ($realtime - written < BIST_CYCLES * core_period)
+                fail($sformatf("%s: BIST done %0.1f us after the write, shorter than one run", what, taken));
+        end
+        for (int e = 0; e < NUM_ENGINES; e++)
+            ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, 16'h3F00, $sformatf("E%0d_BIST after the %s", e, what));
+        if (expected_blocks.size() > 0 || receiving)
+            fail($sformatf("%s: a block is still outstanding after BIST", what));
+        if (cap_ready !== 1'b0)
+            fail($sformatf("%s: cap_ready is 1 after BIST, while capture is closed", what));
+    endtask
+
+    // Chip idle at a block boundary. The offset counts ring cycles from the first start's frame.
+    task automatic reset_start_idle(int offset);
+        logic [15:0]  control;
+        ring_result_t result;
+        longint       first_cycle;
+        int           serial;
+        real          written;
+        string        what;
+        what = $sformatf("reset and start %0.2f us after an idle BIST start, capture clock %0.1f ns",
+                         offset * ring_period / 1000.0, capture_period);
+        if (words_to_boundary() != 0 || jobs.size() > 0)
+            fail("bench plan: the chip is not idle at a block boundary");
+
+        // First start
+        control = {14'd0, shadow_enables} | CONTROL_BIST_START;
+        capture_closing = 1'b1;
+        ring_acquire();
+        first_cycle = ring_cycle + 2;
+        serial = ring_queue(ring_frame(1'b1, ADDRESS_CONTROL, control), 1, first_cycle, 0);
+        ring_wait(serial, result);
+        ring_lock = 1'b0;
+        if (result.lost)
+            fail("BIST start was lost");
+        else
+            ring_check_reply(1'b1, ADDRESS_CONTROL, control, result.frame);
+        wait_status(16'h000F, 16'h0006, 20.0, $sformatf("BIST running before the %s", what));
+
+        // Reset and start
+        reset_and_start_at(first_cycle + offset, what, written);
+        check_bist_after_reset(written, what);
+
+        // Back to capture
+        datapath_reset(1'b0);
+        ring_expect(ADDRESS_STATUS, 16'h0006, 16'h0000, "capture open after datapath reset");
+    endtask
+
+    // BIST started at word 600 of a block in a full-rate stream. The late sender stops within the block
+    // lost at the close and sends the rest of it after the reset and start, which comes the given
+    // number of ring cycles after STATUS first showed BIST running.
+    task automatic reset_start_in_stream(int lag, int offset, int first_block, int lost_block, int next_block,
+                                         int later_block);
+        int     ahead;
+        int     lost;
+        bit     prepared;
+        longint running_cycle;
+        real    written;
+        string  what;
+        what = $sformatf("reset and start %0.2f us after BIST was seen running, sender %0d cycles late, capture clock %0.1f ns",
+                         offset * ring_period / 1000.0, lag, capture_period);
+        ready_lag = lag;
+        enqueue_block(first_block);
+        ahead = jobs[jobs.size() - 1].serial;
+        enqueue_block(lost_block);
+        lost = jobs[jobs.size() - 1].serial;
+        enqueue_block(next_block);
+
+        // Start within the block ahead, once the lost block's settings are written
+        wait_word(ahead, 600);
+        prepared = 1'b0;
+        while (!prepared) begin
+            foreach (jobs[j])
+                if (jobs[j].serial == lost)
+                    prepared = jobs[j].prepared;
+            if (!prepared)
+                @(posedge cap_clk);
+        end
+        capture_closing = 1'b1;
+        closed_words = 0;
+        ring_write(ADDRESS_CONTROL, {14'd0, shadow_enables} | CONTROL_BIST_START);
+        wait_status(16'h000F, 16'h0006, 100.0, $sformatf("BIST running before the %s", what));
+        running_cycle = ring_cycle;
+        if (expected_blocks.size() > 0 || receiving)
+            fail($sformatf("%s: BIST ran before the block ahead had reported", what));
+        if (last_taken_serial != lost || last_taken_position >= BLOCK_WORDS - 1 || word_counter == 0)
+            fail($sformatf("%s: the sender does not stand within the lost block (job %0d, word %0d)", what,
+                           last_taken_serial, last_taken_position));
+        if (closed_words == 0)
+            fail($sformatf("%s: no word followed the close", what));
+        if (cap_ready !== 1'b0)
+            fail($sformatf("%s: cap_ready is 1 while BIST runs", what));
+        note($sformatf("%s: %0d words sent after the close, last record %0.1f us before BIST was seen running",
+                       what, closed_words, ($realtime - last_record_time) / 1000.0));
+
+        // Reset and start, then the rest of the lost block
+        reset_and_start_at(running_cycle + offset, what, written);
+        wait_word(lost, BLOCK_WORDS - 1);
+        check_bist_after_reset(written, what);
+        if (closed_words == 0)
+            fail($sformatf("%s: no word of the next block followed the close at the lost block's end", what));
+
+        // Back to capture
+        clear_jobs();
+        datapath_reset(1'b0);
+        enqueue_fill(words_to_boundary());
+        enqueue_block(later_block);
+        wait_results(100.0);
+        ready_lag = 4;
+    endtask
+
+    // Capture clock changed with the chip idle at a block boundary. The clock task takes the new period
+    // from its next half cycle, so the second edge after the change starts the new edge grid.
+    task automatic change_capture_period(real period);
+        if (period == capture_period)
+            return;
+        if (words_to_boundary() != 0 || jobs.size() > 0 || cap_valid || expected_blocks.size() > 0 || receiving)
+            fail("bench plan: the capture clock changed with a block in flight");
+        ring_expect(ADDRESS_STATUS, 16'h0007, 16'h0000, "STATUS before the capture clock change");
+        @(posedge cap_clk);
+        capture_period = period;
+        @(posedge cap_clk);
+        capture_phase = $realtime;
+        note($sformatf("capture clock %0.1f ns", capture_period));
+    endtask
+
     task automatic test_mbist();
         logic [5:0] clean [NUM_ENGINES] = '{6'h00, 6'h00};
         power_on();
@@ -1937,6 +2102,27 @@ module fbc_tb;
         note($sformatf("%0d blocks received", blocks_received));
     endtask
 
+    // Datapath reset and BIST start in one write while a BIST runs, early, midway and late in the run,
+    // first with the chip idle and then with a block lost at the close. The second pass runs the capture
+    // clock at 20 ns, the slowest that a datapath reset allows, so that the reset ends later against the BIST.
+    task automatic test_mbist_reset_start();
+        real periods [2]        = '{10.0, 20.0};
+        int  idle_offsets [3]   = '{120, 290, 450};
+        int  stream_offsets [3] = '{4, 190, 370};
+        int  lags [3]           = '{2, 4, 5};
+        int  clustered [7]      = '{0, 2, 3, 4, 5, 7, 13};
+        power_on();
+        foreach (periods[p]) begin
+            change_capture_period(periods[p]);
+            foreach (idle_offsets[i])
+                reset_start_idle(idle_offsets[i]);
+            foreach (stream_offsets[i])
+                reset_start_in_stream(lags[i], stream_offsets[i], clustered[i], clustered[i + 1], clustered[i + 2],
+                                      clustered[i + 3]);
+        end
+        note($sformatf("%0d blocks received", blocks_received));
+    endtask
+
     // Faults in engine 1, whose enable is cleared so that blocks stay on engine 0, and one in an
     // unused bit of engine 0's cluster SRAM that only the BIST sees
     task automatic test_mbist_fault();
@@ -2017,18 +2203,19 @@ module fbc_tb;
         void'($value$plusargs("ring_period_ns=%f", ring_period));
         if (timeout_us <= 0.0)
             case (test_name)
-                "workload":       timeout_us = 600.0;
-                "classes":        timeout_us = 700.0;
-                "thresholds":     timeout_us = 500.0;
-                "enables":        timeout_us = 400.0;
-                "ring":           timeout_us = 400.0;
-                "reset_pin":      timeout_us = 500.0;
-                "reset_datapath": timeout_us = 1000.0;
-                "mbist":          timeout_us = 1000.0;
-                "mbist_fault":    timeout_us = 300.0;
-                "stall":          timeout_us = 600.0;
-                "test_mode":      timeout_us = 100.0;
-                default:          timeout_us = 1000.0;
+                "workload":          timeout_us = 600.0;
+                "classes":           timeout_us = 700.0;
+                "thresholds":        timeout_us = 500.0;
+                "enables":           timeout_us = 400.0;
+                "ring":              timeout_us = 400.0;
+                "reset_pin":         timeout_us = 500.0;
+                "reset_datapath":    timeout_us = 1000.0;
+                "mbist":             timeout_us = 1000.0;
+                "mbist_reset_start": timeout_us = 1500.0;
+                "mbist_fault":       timeout_us = 300.0;
+                "stall":             timeout_us = 600.0;
+                "test_mode":         timeout_us = 100.0;
+                default:             timeout_us = 1000.0;
             endcase
         random_start = $test$plusargs("random_start");
 
@@ -2078,18 +2265,19 @@ module fbc_tb;
         note($sformatf("test %s, core clock %0.3f ns, sender %0d words late", test_name, core_period, ready_lag));
         if (error_count == 0) begin
             case (test_name)
-                "workload":       test_workload();
-                "classes":        test_classes();
-                "thresholds":     test_thresholds();
-                "enables":        test_enables();
-                "ring":           test_ring();
-                "reset_pin":      test_reset_pin();
-                "reset_datapath": test_reset_datapath();
-                "mbist":          test_mbist();
-                "mbist_fault":    test_mbist_fault();
-                "stall":          test_stall();
-                "test_mode":      test_test_mode();
-                default:          fail($sformatf("unknown test %s", test_name));
+                "workload":          test_workload();
+                "classes":           test_classes();
+                "thresholds":        test_thresholds();
+                "enables":           test_enables();
+                "ring":              test_ring();
+                "reset_pin":         test_reset_pin();
+                "reset_datapath":    test_reset_datapath();
+                "mbist":             test_mbist();
+                "mbist_reset_start": test_mbist_reset_start();
+                "mbist_fault":       test_mbist_fault();
+                "stall":             test_stall();
+                "test_mode":         test_test_mode();
+                default:             fail($sformatf("unknown test %s", test_name));
             endcase
         end
         if (result_clock_checks == 0 && error_count == 0)
