--- a/tb/nfc_channel_tb.sv
+++ b/tb/nfc_channel_tb.sv
@@ -1614,7 +1614,7 @@
         timing_t previous;
         int      phase;
 
-        ring_expect(8'h00, 32'h4e43_0101);
+        ring_expect(8'h00, 32'h4e43_0102);
         ring_expect(8'h04, 32'd4096);
         ring_write(8'h08, 32'hc3a5_0f96);
         ring_expect(8'h08, 32'hc3a5_0f96);
@@ -2065,7 +2065,7 @@
         ring_expect(8'h02, 32'h0002_0c3b);
         ring_expect(8'h03, 32'd851);
         ring_expect(8'h08, 32'h0);
-        ring_expect(8'h00, 32'h4e43_0101);
+        ring_expect(8'h00, 32'h4e43_0102);
 
         // packets starting 1 to 3 ring cycles after release are dropped whole, from cycle 4 taken
         for (int start = 1; start <= 4; start++) begin
@@ -2098,6 +2098,96 @@
         $display("resets: defaults after ring_rst_n then rst_n, t_ccs seen %0d", observed(4));
     endtask
 
+    // read requests of each data-out, from the first to the last of the page
+    bit     transfer_open = 0;
+    int     transfer_requests = 0;
+    int     transfer_cycles = 0;
+    int     transfer_lengths [$];
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            transfer_open = 0;
+        else begin
+            if (transfer_open && transfer_requests > 0)
+                transfer_cycles++;
+            if (phy_dout_valid && phy_cle) begin
+                transfer_open = phy_dout == 8'he0;
+                transfer_requests = 0;
+                transfer_cycles = 0;
+            end
+            if (phy_rd_req && transfer_open) begin
+                transfer_requests++;
+                if (transfer_requests == PAGE_BYTES) begin
+                    transfer_lengths.push_back(transfer_cycles);
+                    transfer_open = 0;
+                end
+            end
+        end
+    end
+
+    // The accumulator leaves up to one byte of credit at either end, so a page at data_step s
+    // takes 4,319,000 / s cycles from the first to the last request within 2 cycles. Steps 851
+    // and 852 are 6 cycles apart.
+    function automatic int paced_cycles(int step);
+        return ((PAGE_BYTES - 1) * 1000 + step / 2) / step;
+    endfunction
+
+    task automatic paced_reads(int written, int stored, int reads, bit with_program);
+        logic [31:0] value;
+        timing_t     t;
+        string       lengths;
+
+        ring_write(8'h03, 32'(written));
+        ring_read(8'h03, value);
+        if (value !== 32'(stored))
+            fail($sformatf("PACE reads %0d after a write of %0d, expected %0d", value, written, stored));
+        commit();
+        t = TIMING_DEFAULT;
+        t[7] = stored;
+        die_set_timing(t);
+        die_clear_observed();
+        transfer_lengths.delete();
+
+        for (int i = 0; i < reads; i++)
+            queue_read(i % 4, 16'h1600 + i, new_buffer());
+        if (with_program)
+            queue_program(1, 16'h1700, new_buffer());
+        wait_done();
+
+        if (transfer_lengths.size() != reads)
+            fail($sformatf("%0d data-outs measured at data_step %0d, %0d expected", transfer_lengths.size(), stored,
+                           reads));
+        lengths = "";
+        foreach (transfer_lengths[i]) begin
+            int difference;
+
+            lengths = {lengths, $sformatf(" %0d", transfer_lengths[i])};
+            difference = transfer_lengths[i] - paced_cycles(stored);
+            if (difference < -2 || difference > 2)
+                fail($sformatf("data-out after a PACE write of %0d: 4320 requests in %0d cycles, %0d expected at data_step %0d",
+                               written, transfer_lengths[i], paced_cycles(stored), stored));
+        end
+        $display("revision: PACE write %0d reads %0d, data-outs in%0s cycles (%0d at step %0d), 21 bytes in %0s cycles",
+                 written, value, lengths, paced_cycles(stored), stored, seen(7));
+    endtask
+
+    task automatic run_revision();
+        logic [31:0] value;
+
+        ring_read(8'h00, value);
+        if (value !== 32'h4e43_0102)
+            fail($sformatf("ID reads %08h, expected 4e430102 (channel, revision 02h)", value));
+        ring_expect(8'h03, 32'd851);
+
+        // steps above 851 are stored as 851
+        paced_reads(852, 851, 2, 0);
+        paced_reads(1023, 851, 4, 1);
+
+        // 851 and below are stored as written
+        paced_reads(851, 851, 1, 0);
+        paced_reads(300, 300, 1, 0);
+    endtask
+
     initial begin
         int seed;
 
@@ -2135,6 +2225,7 @@
             "dr7": run_dr7();
             "starvation": run_starvation();
             "reset_release": run_reset_release();
+            "revision": run_revision();
             default: fail($sformatf("unknown run %s", test_name));
         endcase
         wait_done();
--- a/tb/nfc_tb.sv
+++ b/tb/nfc_tb.sv
@@ -1086,9 +1086,9 @@
     task automatic ring_identify();
         bit taken;
         logic [31:0] value;
-        ring_expect(0, 0, 32'h4E43_0001);
+        ring_expect(0, 0, 32'h4E43_0002);
         for (int hop = 1; hop <= 4; hop++)
-            ring_expect(hop, 0, 32'h4E43_0101);
+            ring_expect(hop, 0, 32'h4E43_0102);
         ring_access(5, 1'b0, 0, 32'h5A5A_5A5A, taken, value);
         if (taken || value !== 32'h5A5A_5A5A)
             fail($sformatf("ring packet to hop 5 came back taken %b data %08h", taken, value));
@@ -2061,6 +2061,77 @@
             finish_run();
         end
 
+    // read requests of each data-out, from the first to the last of the page
+    bit transfer_open [4];
+    int transfer_requests [4];
+    int transfer_cycles [4];
+    int transfer_lengths [4][$];
+
+    always @(posedge clk) begin
+        for (int channel = 0; channel < 4; channel++) begin
+            if (!rst_n)
+                transfer_open[channel] = 1'b0;
+            else begin
+                if (transfer_open[channel] && transfer_requests[channel] > 0)
+                    transfer_cycles[channel]++;
+                if (phy_dout_valid[channel] && phy_cle[channel]) begin
+                    transfer_open[channel] = phy_dout[channel] == 8'hE0;
+                    transfer_requests[channel] = 0;
+                    transfer_cycles[channel] = 0;
+                end
+                if (phy_rd_req[channel] && transfer_open[channel]) begin
+                    transfer_requests[channel]++;
+                    if (transfer_requests[channel] == nand_page::PAGE_BYTES) begin
+                        transfer_lengths[channel].push_back(transfer_cycles[channel]);
+                        transfer_open[channel] = 1'b0;
+                    end
+                end
+            end
+        end
+    end
+
+    task automatic run_revision();
+        logic [31:0] value;
+        int          expected;
+        configure_memory(5, 5, 16, 16, 0);
+        start_up();
+
+        // every channel stores a step of 1023 as 851
+        for (int hop = 1; hop <= 4; hop++) begin
+            ring_expect(hop, 3, 32'd851);
+            ring_write(hop, 3, 32'd1023);
+            ring_read(hop, 3, value);
+            if (value !== 32'd851)
+                fail($sformatf("hop %0d PACE reads %0d after a write of 1023, expected 851", hop, value));
+            ring_commit(hop);
+        end
+
+        // and moves its pages at that step, which the dies check too
+        clear_die_observed();
+        foreach (transfer_lengths[channel])
+            transfer_lengths[channel].delete();
+        queue_read_stream(1, 1'b0, 16'hFFFF);
+        wait_all_done();
+
+        // from the first to the last request of a page at step 851, within 2 cycles of accumulator credit
+        expected = ((nand_page::PAGE_BYTES - 1) * 1000 + 851 / 2) / 851;
+        for (int channel = 0; channel < 4; channel++) begin
+            string lengths;
+            lengths = "";
+            if (transfer_lengths[channel].size() != 4)
+                fail($sformatf("channel %0d: %0d data-outs measured, 4 expected", channel,
+                               transfer_lengths[channel].size()));
+            foreach (transfer_lengths[channel][index]) begin
+                lengths = {lengths, $sformatf(" %0d", transfer_lengths[channel][index])};
+                if (transfer_lengths[channel][index] < expected - 2 || transfer_lengths[channel][index] > expected + 2)
+                    fail($sformatf("channel %0d: data-out after a PACE write of 1023 took %0d cycles, %0d expected at data_step 851",
+                                   channel, transfer_lengths[channel][index], expected));
+            end
+            $display("channel %0d: PACE 851 after a write of 1023, data-outs in%0s cycles (%0d expected)", channel,
+                     lengths, expected);
+        end
+    endtask
+
     function automatic void finish_run();
         int die_total;
         die_total = 0;
@@ -2127,6 +2198,7 @@
             "full_queues":  run_full_queues();
             "scheduling":   run_scheduling();
             "faults":       run_faults();
+            "revision":     run_revision();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
