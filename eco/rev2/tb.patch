diff -ruN a/tb/checks/bist_tap_tb.sv b/tb/checks/bist_tap_tb.sv
--- a/tb/checks/bist_tap_tb.sv
+++ b/tb/checks/bist_tap_tb.sv
@@ -6,7 +6,7 @@
   localparam real CLK_PERIOD = 8.695;
   localparam real HCLK_PERIOD = 10.0;
   localparam real TCK_PERIOD = 50.0;
-  localparam logic [31:0] IDCODE = 32'h105D_7001;
+  localparam logic [31:0] IDCODE = 32'h205D_7001;
   localparam logic [3:0] IR_EXTEST = 4'b0000;
   localparam logic [3:0] IR_SAMPLE = 4'b0001;
   localparam logic [3:0] IR_IDCODE = 4'b0010;
diff -ruN a/tb/shimla_sdt_tb.sv b/tb/shimla_sdt_tb.sv
--- a/tb/shimla_sdt_tb.sv
+++ b/tb/shimla_sdt_tb.sv
@@ -29,6 +29,14 @@
   localparam int WORD_ZONE = 'h080;
   localparam int WORD_DENSITY = 'h200;
   localparam int WORD_DEFICIT = 'h400;
+  localparam int WORD_EVENT_COUNT = 9;
+  localparam int WORD_DROP_COUNT = 10;
+
+  // identification of revision 2, written out here rather than taken from the design's package
+  localparam logic [31:0] EXPECTED_CHIP_ID = 32'h5344_5402;
+  localparam logic [31:0] EXPECTED_IDCODE = 32'h205D_7001;
+  localparam bit [31:0] STATUS_QUEUE_FULL = 32'h0000_0200;
+  localparam int FULL_LEVEL = 256;
 
   // CLOCKS AND RESETS
   real clk_period = 8.695;
@@ -503,6 +511,7 @@
   // EVENT PORT
   int evt_ready_percent = 100;
   bit evt_stall = 1'b0;
+  int evt_allowance = 0;                    // transfers still allowed while stalled
   bit evt_waiting = 1'b0;
   logic [47:0] evt_held;
   bit transfer_log = 1'b0;
@@ -522,6 +531,7 @@
       end
       if (evt_valid && evt_ready) begin
         merge.take(evt_data);
+        if (evt_stall && evt_allowance > 0) evt_allowance--;
         if (transfer_log) begin
           transfer_cycle.push_back(cycle);
           transfer_head.push_back(evt_data[47:46]);
@@ -531,7 +541,7 @@
       evt_waiting <= evt_valid && !evt_ready;
       evt_held <= evt_data;
     end
-    evt_ready <= #(DRIVE_DELAY) !evt_stall && ($urandom_range(99, 0) < evt_ready_percent);
+    evt_ready <= #(DRIVE_DELAY) evt_stall ? evt_allowance > 0 : ($urandom_range(99, 0) < evt_ready_percent);
   end
 
   // AHB-LITE MONITOR
@@ -557,6 +567,7 @@
   end
 
   bit ahb_aborted;
+  int ahb_data_edges;                       // hclk edges of the last data phase, the response's included
 
   // TAP
   typedef enum int {
@@ -734,6 +745,7 @@
           return;
         end
       end while (!ahb_hreadyout);
+      ahb_data_edges = waits;
       rdata = ahb_hrdata;
       error = ahb_hresp;
       data_phase <= 1'b0;
@@ -1070,6 +1082,7 @@
       int ki [HEADS] = '{4, 3, 5, 2};
       int leak [HEADS] = '{4, 3, 5, 6};
       int on [HEADS] = '{300, 620, 340, 700};
+      bit [31:0] status;
       minimum_checks = 3500;
       bring_up();
       for (int h = 0; h < HEADS; h++) begin
@@ -1088,6 +1101,8 @@
       start_heads(4'hF);
       for (int h = 0; h < HEADS; h++) queue_lines(h, 12);
       settle_all();
+      read_global(16'h0004, status);
+      check(!status[9], $sformatf("GLOBAL_STATUS 0x%08h after a workload with evt_ready high", status));
       report_line_period(0, 1'b1);
       for (int h = 0; h < HEADS; h++) begin
         sdt_head_model model;
@@ -1312,7 +1327,10 @@
     // EVENT MERGE AND QUEUE
     task automatic test_merge();
       bit [31:0] status;
+      bit [31:0] data;
+      bit error;
       int count;
+      int drops;
       longint span;
       minimum_checks = 2000;
       bring_up();
@@ -1336,6 +1354,16 @@
       check(span == count, $sformatf("%0d events took %0d cycles with the queue empty and evt_ready high", count,
                                      span));
 
+      // four bands at once overflow the heads' FIFOs, which is no back-pressure
+      drops = 0;
+      for (int h = 0; h < HEADS; h++) begin
+        host_read(h, WORD_DROP_COUNT, data, error);
+        drops += data;
+      end
+      read_global(16'h0004, status);
+      check(drops > 0 && !status[9], $sformatf("GLOBAL_STATUS 0x%08h with evt_ready high and %0d events dropped",
+                                               status, drops));
+
       // Stalled, the queue fills to 256 and every head's FIFO to 32. Released, it passes half an event a
       // cycle, and the last 128 events are the heads' FIFOs taken in round robin.
       for (int h = 0; h < HEADS; h++) begin
@@ -1355,9 +1383,22 @@
       check(status[24:16] == 256 && status[4:0] == 0,
             $sformatf("GLOBAL_STATUS 0x%08h with the event port stalled, not level 256 with no head drained",
                       status));
+      check(status[9], $sformatf("GLOBAL_STATUS 0x%08h: QUEUE_FULL clear with the queue full", status));
+
+      // a clear while the queue stays full leaves the bit set, and draining the queue does not clear it
+      write_status(STATUS_QUEUE_FULL, "with the queue full");
       evt_stall = 1'b0;
       poll_global(32'h0000_001F, 32'h0000_001F, 400, "all heads drained and the queue empty");
       transfer_log = 1'b0;
+      read_global(16'h0004, status);
+      check(status[9], $sformatf("GLOBAL_STATUS 0x%08h after a clear while the queue was full", status));
+      write_status(~STATUS_QUEUE_FULL, "with bit 9 = 0");
+      read_global(16'h0004, data);
+      check(data == status, $sformatf("GLOBAL_STATUS 0x%08h after a write with bit 9 = 0, 0x%08h before", data, status));
+      write_status(STATUS_QUEUE_FULL, "with the queue empty");
+      read_global(16'h0004, data);
+      check(data == (status & ~STATUS_QUEUE_FULL),
+            $sformatf("GLOBAL_STATUS 0x%08h after a clear with the queue empty, 0x%08h before", data, status));
       count = transfer_cycle.size();
       $display("full queue: %0d events in %0d cycles", count,
                count > 0 ? transfer_cycle[count-1] - transfer_cycle[0] + 1 : 0);
@@ -1375,6 +1416,336 @@
       settle_all();
       for (int h = 0; h < HEADS; h++) check_deficits(h, 650, 699);
       final_checks(4'h0, 4'h0);
+      queue_full_checks();
+    endtask
+
+    // QUEUE_FULL
+    // Head 0 raises one event at a time into a stalled queue that holds 255. Armed nozzles, whose deficit word
+    // holds the largest sum with the hysteresis bit clear, raise their event in the next processed line, and
+    // DEFICIT_ON of 20000 keeps every other nozzle quiet.
+    localparam int PROBE_EVENTS = 4;
+    localparam int SWEEP_STEPS = 12;        // hclk cycles, a little more than one register access
+
+    function automatic int probe_word(int index);
+      return 128 + 256 * index;
+    endfunction
+
+    task automatic write_status(bit [31:0] value, string what);
+      bit error;
+      bit [31:0] unused;
+      ahb_transfer(1'b1, 16'h0004, value, unused, error);
+      check(!error && !ahb_aborted, $sformatf("write of 0x%08h to GLOBAL_STATUS %s did not end with OKAY", value, what));
+    endtask
+
+    task automatic release_events(int count);
+      evt_allowance = count;
+      while (evt_allowance > 0) @(posedge clk);
+      clk_cycles(8);
+    endtask
+
+    task automatic wait_until(realtime moment);
+      if ($realtime < moment) #(moment - $realtime);
+    endtask
+
+    // back-to-back reads until the queue holds 256; with the held bit clear beforehand, bit 9 must follow the level
+    task automatic watch_fill(int limit, string what, output realtime first_full);
+      bit [31:0] status;
+      for (int i = 0; i < limit; i++) begin
+        realtime start;
+        start = $realtime;
+        read_global(16'h0004, status);
+        if (verbose) $display("[%0t] fill watch read from %0.1f ns: level %0d, QUEUE_FULL %b", $time, start,
+                              status[24:16], status[9]);
+        check(status[9] == (status[24:16] == FULL_LEVEL),
+              $sformatf("GLOBAL_STATUS 0x%08h %s: QUEUE_FULL does not follow the level", status, what));
+        if (status[24:16] == FULL_LEVEL) begin
+          first_full = start;
+          return;
+        end
+      end
+      fail($sformatf("queue never reached 256 %s", what));
+    endtask
+
+    task automatic wait_full(string what);
+      bit [31:0] status;
+      for (int i = 0; i < 60; i++) begin
+        read_global(16'h0004, status);
+        if (status[24:16] == FULL_LEVEL) begin
+          check(status[9], $sformatf("GLOBAL_STATUS 0x%08h %s: QUEUE_FULL clear with the queue full", status, what));
+          return;
+        end
+      end
+      fail($sformatf("queue never reached 256 %s", what));
+    endtask
+
+    task automatic expect_status(bit [31:0] mask, bit [31:0] value, string what);
+      bit [31:0] status;
+      read_global(16'h0004, status);
+      check((status & mask) == value, $sformatf("GLOBAL_STATUS 0x%08h %s", status, what));
+    endtask
+
+    // arms head 0's probe nozzles and sends one processed line; returns soon after its beat 0
+    task automatic probe_line(output realtime origin);
+      poll_global(32'h0000_0001, 32'h0000_0001, 400, "head 0 drained after a probe line");
+      for (int j = 0; j < PROBE_EVENTS; j++) write_ok(0, WORD_DEFICIT + probe_word(j), 32'h0000_7FFF);
+      set_run(0, 1'b1);
+      queue_lines(0, 1);
+      wait_beat(0, 0);
+      origin = $realtime;
+      set_run(0, 1'b0);
+    endtask
+
+    // hresetn falls after the given number of hclk edges of a clearing write's data phase and rises two edges later
+    task automatic cut_clear(int edges, output bit answered);
+      bit error;
+      bit [31:0] unused;
+      fork
+        ahb_transfer(1'b1, 16'h0004, STATUS_QUEUE_FULL, unused, error);
+        begin
+          while (!data_phase) @(posedge hclk);
+          repeat (edges) @(posedge hclk);
+          #(DRIVE_DELAY);
+          hresetn_request = 1'b0;
+          -> pins_drive;
+          @(posedge hclk);
+          @(posedge hclk);
+          #(DRIVE_DELAY);
+          hresetn_request = 1'b1;
+          -> pins_drive;
+        end
+      join
+      answered = !ahb_aborted && !error;
+    endtask
+
+    task automatic queue_full_checks();
+      realtime origin;
+      realtime found;
+      realtime first_full [PROBE_EVENTS];
+      bit [31:0] status;
+      bit [31:0] steady;
+      bit [31:0] data;
+      bit error;
+      bit answered;
+      int accepted;
+      int delivered;
+      int response_edges;
+      int probe;
+      int cut_lost;
+      int cut_kept;
+      int lines_before [HEADS];
+
+      // quiet heads
+      for (int h = 0; h < HEADS; h++) begin
+        scene[h] = new();
+        scene[h].noise = 0;
+        scene[h].missing = '1;
+        load_config(h, 96, 128, 2, 4, 20000, 60, 4);
+        load_tables(h);
+      end
+
+      // FILL
+      // 272 events in eight bursts of 34, one head at a time, so that no FIFO overflows
+      for (int burst = 0; burst < 8; burst++) begin
+        for (int w = 0; w < 17; w++) write_ok(burst % HEADS, WORD_DEFICIT + 150 + 100 * burst + w, 32'h7FFF_7FFF);
+      end
+      evt_stall = 1'b1;
+      start_heads(4'hF);
+      for (int h = 0; h < HEADS; h++) begin
+        lines_before[h] = beat0_cycle[h].size();
+        queue_lines(h, 1);
+      end
+      for (int h = 0; h < HEADS; h++) while (beat0_cycle[h].size() == lines_before[h]) @(posedge clk);
+      for (int h = 0; h < HEADS; h++) set_run(h, 1'b0);
+      watch_fill(200, "while the queue fills for the first time", found);
+      wait_drivers_idle();
+      clk_cycles(200);
+
+      // polls, a write with bit 9 = 0, a clear and refused writes, all while the queue stays full
+      read_global(16'h0004, steady);
+      check(steady[9] && steady[24:16] == FULL_LEVEL, $sformatf("GLOBAL_STATUS 0x%08h with the queue full", steady));
+      for (int i = 0; i < 3; i++) begin
+        read_global(16'h0004, status);
+        check(status == steady, $sformatf("GLOBAL_STATUS 0x%08h when polled, 0x%08h before", status, steady));
+      end
+      write_status(~STATUS_QUEUE_FULL, "with bit 9 = 0 and the queue full");
+      write_status(STATUS_QUEUE_FULL, "with the queue full");
+      for (int address = 0; address <= 8; address += 8) begin
+        ahb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error);
+        check(error, $sformatf("write to 0x%04h with the queue full did not get ERROR", address));
+      end
+      read_global(16'h0004, status);
+      check(status == steady, $sformatf("GLOBAL_STATUS 0x%08h after writes with the queue full, 0x%08h before", status,
+                                        steady));
+
+      // All but 255 events in the queue and two in the output register leave, so nothing waits behind the queue.
+      // The clear above met a full queue, so the bit stays set.
+      accepted = 0;
+      delivered = 0;
+      for (int h = 0; h < HEADS; h++) begin
+        host_read(h, WORD_EVENT_COUNT, data, error);
+        accepted += data;
+        delivered += merge.heads[h].delivered;
+      end
+      check(accepted - delivered >= FULL_LEVEL + 1 + 2,
+            $sformatf("only %0d events held with the event port stalled", accepted - delivered));
+      release_events(accepted - delivered - (FULL_LEVEL - 1) - 2);
+      read_global(16'h0004, status);
+      check(status[24:16] == FULL_LEVEL - 1 && status[3:0] == 4'hF && status[9],
+            $sformatf("GLOBAL_STATUS 0x%08h, not level 255 with every head drained and QUEUE_FULL held", status));
+      write_status(~STATUS_QUEUE_FULL, "with bit 9 = 0");
+      read_global(16'h0004, data);
+      check(data == status, $sformatf("GLOBAL_STATUS 0x%08h after a write with bit 9 = 0, 0x%08h before", data, status));
+      write_status(STATUS_QUEUE_FULL, "with room in the queue");
+      read_global(16'h0004, data);
+      check(data == (status & ~STATUS_QUEUE_FULL),
+            $sformatf("GLOBAL_STATUS 0x%08h after a clear with room in the queue, 0x%08h before", data, status));
+
+      // READ IN THE FIRST CYCLE AT 256
+      // The first probe line finds when each event lands. Later reads start one hclk cycle later per event, in
+      // two series, so that one of them is taken in the cycle in which the queue reaches 256.
+      for (int line = 0; line <= 2 * SWEEP_STEPS / PROBE_EVENTS; line++) begin
+        probe_line(origin);
+        for (int j = 0; j < PROBE_EVENTS; j++) begin
+          if (line == 0) begin
+            watch_fill(60, "while a probe event is on its way", found);
+            first_full[j] = found - origin;
+          end else begin
+            wait_until(origin + first_full[j] - 130.0 + HCLK_PERIOD * ((PROBE_EVENTS * line + j) % SWEEP_STEPS));
+            watch_fill(6, "around a probe event", found);
+          end
+          release_events(1);
+          expect_status(32'h01FF_0200, 32'h00FF_0200, "after a probe event and one transfer, not 255 with QUEUE_FULL");
+          write_status(STATUS_QUEUE_FULL, "after a probe event");
+          expect_status(32'h01FF_0200, 32'h00FF_0000, "after a clear with room in the queue");
+        end
+      end
+      if (verbose) foreach (first_full[j]) $display("probe event %0d lands about %0.1f ns after beat 0", j, first_full[j]);
+
+      // CLEAR AS THE QUEUE FILLS
+      // Clears run back to back across each probe event in the same steps. Whether a clear comes before the
+      // event, with it or after it, the bit must end set.
+      response_edges = AHB_WAIT_LIMIT;
+      for (int line = 0; line < 2 * SWEEP_STEPS / PROBE_EVENTS; line++) begin
+        probe_line(origin);
+        for (int j = 0; j < PROBE_EVENTS; j++) begin
+          wait_until(origin + first_full[j] - 130.0 + HCLK_PERIOD * ((PROBE_EVENTS * line + j) % SWEEP_STEPS));
+          while ($realtime < origin + first_full[j] + 100.0) begin
+            write_status(STATUS_QUEUE_FULL, "around a probe event");
+            if (ahb_data_edges < response_edges) response_edges = ahb_data_edges;
+          end
+          wait_full("after clears around a probe event");
+          release_events(1);
+          expect_status(32'h01FF_0200, 32'h00FF_0200, "after clears around a probe event and one transfer");
+        end
+      end
+
+      // One probe event for each check below: hresetn alone, hresetn cutting a clear after each edge of its
+      // data phase, test_mode, and last rst_n.
+      probe = 0;
+      cut_lost = 0;
+      cut_kept = 0;
+      while (probe <= response_edges + 1) begin
+        if (probe % PROBE_EVENTS == 0) probe_line(origin);
+        wait_full("after a probe event");
+        if (probe == 0) begin
+          release_events(1);
+
+          // hresetn keeps the bit, a clear presented as it rises meets a slave in reset, and the read in the
+          // first cycle after the slave's release is served
+          @(posedge hclk);
+          #(DRIVE_DELAY);
+          hresetn_request = 1'b0;
+          -> pins_drive;
+          @(posedge hclk);
+          @(posedge hclk);
+          #(DRIVE_DELAY);
+          hresetn_request = 1'b1;
+          -> pins_drive;
+          ahb_transfer(1'b1, 16'h0004, STATUS_QUEUE_FULL, data, error);
+          check(!error && !ahb_aborted, "clear presented to a slave still in reset did not end with OKAY");
+          expect_status(32'h01FF_0200, 32'h00FF_0200, "in the first cycle after hresetn, not 255 with QUEUE_FULL");
+          write_status(~STATUS_QUEUE_FULL, "with bit 9 = 0 after hresetn");
+        end else if (probe < response_edges) begin
+          release_events(1);
+          expect_status(32'h01FF_0200, 32'h00FF_0200, "before hresetn, not 255 with QUEUE_FULL");
+
+          // Cut on the last edge before its response, the clear has been taken by the core, because the port
+          // answers only after its synchronizer has seen the acknowledge: the bit ends clear and the response
+          // is lost. Cut earlier, it may not have been taken yet.
+          cut_clear(probe - 1, answered);
+          ahb_transfer(1'b0, 16'h0004, '0, data, error);
+          check(!error && !ahb_aborted, "read presented to a slave still in reset did not end with OKAY");
+          read_global(16'h0004, status);
+          check(status[24:16] == FULL_LEVEL - 1, $sformatf("GLOBAL_STATUS 0x%08h after hresetn, not level 255", status));
+          if (verbose) $display("[%0t] hresetn %0d edges into a clear: %s, QUEUE_FULL %b", $time, probe - 1,
+                                answered ? "answered" : "cut", status[9]);
+          if (answered) check(!status[9], $sformatf("GLOBAL_STATUS 0x%08h after a clear that ended with OKAY", status));
+          if (probe - 1 == response_edges - 2) begin
+            check(!status[9], $sformatf("GLOBAL_STATUS 0x%08h after hresetn cut a clear on its last edge", status));
+          end
+          if (!answered && !status[9]) cut_lost++;
+          if (!answered && status[9]) cut_kept++;
+        end else if (probe == response_edges) begin
+
+          // test_mode keeps the held bit clear, so bit 9 follows the level alone
+          set_test_mode(1'b1);
+          expect_status(32'h01FF_0200, 32'h0100_0200, "with test_mode and the queue full");
+          release_events(1);
+          expect_status(32'h01FF_0200, 32'h00FF_0000, "with test_mode after the queue was full");
+          set_test_mode(1'b0);
+          expect_status(32'h01FF_0200, 32'h00FF_0000, "after test_mode");
+        end else begin
+          rst_n_traffic();
+        end
+        probe++;
+      end
+      $display("hresetn cut %0d clears that the core had taken and %0d that it had not; responses after %0d hclk edges",
+               cut_lost, cut_kept, response_edges);
+      check(cut_lost > 0, "no clear that hresetn cut had been taken by the core");
+    endtask
+
+    // rst_n alone in mid-traffic with the bit set: events leaving, discarded lines arriving and a read in flight
+    task automatic rst_n_traffic();
+      bit error;
+      bit [31:0] data;
+      evt_ready_percent = 50;
+      evt_stall = 1'b0;
+      for (int h = 0; h < HEADS; h++) queue_lines(h, 2, 10);
+      wait_beat(0, 300);
+      fork
+        ahb_transfer(1'b0, 16'h0004, '0, data, error);
+        begin
+          @(posedge hclk);
+          @(posedge hclk);
+          @(posedge hclk);
+          @(posedge clk);
+          #(DRIVE_DELAY);
+          rst_n_request = 1'b0;
+          -> pins_drive;
+        end
+      join
+      check(error, "a GLOBAL_STATUS read in flight when rst_n fell did not end with ERROR");
+      for (int h = 0; h < HEADS; h++) begin
+        merge.heads[h].settle_for_reset(line_cut[h]);
+        run_shadow[h] = 1'b0;
+        line_cut[h] = 1'b0;
+      end
+      collect_model_failures();
+      clk_cycles(10);
+
+      // a read in the first hclk cycle after the release
+      @(posedge clk);
+      #(DRIVE_DELAY);
+      rst_n_request = 1'b1;
+      -> pins_drive;
+      @(posedge hclk);
+      ahb_transfer(1'b0, 16'h0004, '0, data, error);
+      check(error || (data[24:16] == 0 && !data[9] && data[4]),
+            $sformatf("GLOBAL_STATUS 0x%08h in the first hclk cycle after rst_n", data));
+      read_global(16'h0004, data);
+      check(data == 32'h0000_001F, $sformatf("GLOBAL_STATUS 0x%08h after rst_n cleared QUEUE_FULL", data));
+      settle_all();
+      final_checks(4'h0, 4'h0);
     endtask
 
     // CORE RESET IN MID-TRAFFIC
@@ -1824,7 +2195,7 @@
       // the TAP left Test-Logic-Reset only now
       tap_clock(1'b0, 1'b0, sampled);
       tap_shift_dr(32, '0, data_out);
-      check(data_out[31:0] == IDCODE, $sformatf("first DR scan after capture 0x%08h, not IDCODE", data_out[31:0]));
+      check(data_out[31:0] == EXPECTED_IDCODE, $sformatf("first DR scan after capture 0x%08h, not IDCODE", data_out[31:0]));
       tap_bist_status(tap_status);
       check(tap_status == 0, $sformatf("MBIST_STATUS 0x%06h after rst_n", tap_status));
       for (int h = 0; h < HEADS; h++) foreach (words[i]) read_model(h, words[i], '1, "word after a BIST in capture");
@@ -1991,17 +2362,17 @@
       // IDCODE from Test-Logic-Reset and by instruction
       tap_reset();
       tap_shift_dr(32, 64'hFFFF_FFFF, data_out);
-      check(data_out[31:0] == IDCODE, $sformatf("IDCODE after reset 0x%08h", data_out[31:0]));
+      check(data_out[31:0] == EXPECTED_IDCODE, $sformatf("IDCODE after reset 0x%08h", data_out[31:0]));
       tap_shift_ir(IR_IDCODE);
       tap_shift_dr(32, '0, data_out);
-      check(data_out[31:0] == IDCODE, $sformatf("IDCODE instruction 0x%08h", data_out[31:0]));
+      check(data_out[31:0] == EXPECTED_IDCODE, $sformatf("IDCODE instruction 0x%08h", data_out[31:0]));
 
       // Pause-IR and Pause-DR in the middle of a scan
       tap_scan_paused(1'b1, 6, 2, {IR_IDCODE, 2'b11}, data_out);
       check(data_out[5:0] == 6'b110001, $sformatf("Capture-IR and two bits through a pause shifted out %b",
                                                   data_out[5:0]));
       tap_scan_paused(1'b0, 32, 13, 64'h0, data_out);
-      check(data_out[31:0] == IDCODE, $sformatf("IDCODE through a pause 0x%08h", data_out[31:0]));
+      check(data_out[31:0] == EXPECTED_IDCODE, $sformatf("IDCODE through a pause 0x%08h", data_out[31:0]));
       tap_scan_paused(1'b1, 4, 3, IR_BYPASS, data_out);
       tap_scan_paused(1'b0, 6, 1, 64'h2D, data_out);
       check(data_out[5:0] == {5'h0D, 1'b0}, $sformatf("BYPASS through a pause shifted %b", data_out[5:0]));
@@ -2053,7 +2424,7 @@
       -> pins_drive;
       for (int i = 0; i < 3; i++) tap_clock(1'b0, 1'b0, sampled);
       tap_shift_dr(32, '0, data_out);
-      check(data_out[31:0] == IDCODE, $sformatf("IDCODE right after trst_n 0x%08h", data_out[31:0]));
+      check(data_out[31:0] == EXPECTED_IDCODE, $sformatf("IDCODE right after trst_n 0x%08h", data_out[31:0]));
       settle_all();
 
       // trst_n while BIST runs: BIST goes on and its result stays
@@ -2094,21 +2465,31 @@
 
       // global registers
       read_global(16'h0000, data);
-      check(data == CHIP_ID, $sformatf("CHIP_ID 0x%08h", data));
+      check(data == EXPECTED_CHIP_ID, $sformatf("CHIP_ID 0x%08h", data));
       read_global(16'h0004, data);
       check(data == 32'h0000_00DF, $sformatf("GLOBAL_STATUS 0x%08h after BIST with every head drained", data));
       read_global(16'h0008, data);
       check(data == 0, $sformatf("BIST_FAIL 0x%08h", data));
-      for (int address = 0; address < 'h10; address += 4) begin
-        ahb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error);
-        check(error, $sformatf("write to 0x%04h did not get ERROR", address));
-      end
+
+      // The unmapped reads come ahead of the GLOBAL_STATUS write, because that write's response carries read
+      // data of no meaning, which an ERROR response may repeat.
       for (int address = 'hC; address < 'h8000; address = address * 2 + 4) begin
         ahb_transfer(1'b0, address, '0, data, error);
         check(error && data == 0, $sformatf("read of unmapped 0x%04h answered 0x%08h", address, data));
       end
+
+      // only GLOBAL_STATUS takes a write, and writing all ones changes nothing while QUEUE_FULL is clear
+      for (int address = 0; address < 'h10; address += 4) begin
+        ahb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error);
+        if (address == 'h4) check(!error, "write to GLOBAL_STATUS got ERROR");
+        else check(error, $sformatf("write to 0x%04h did not get ERROR", address));
+      end
       read_global(16'h0000, data);
-      check(data == CHIP_ID, "CHIP_ID changed by a write");
+      check(data == EXPECTED_CHIP_ID, $sformatf("CHIP_ID 0x%08h after the writes", data));
+      read_global(16'h0004, data);
+      check(data == 32'h0000_00DF, $sformatf("GLOBAL_STATUS 0x%08h after the writes", data));
+      read_global(16'h0008, data);
+      check(data == 0, $sformatf("BIST_FAIL 0x%08h after the writes", data));
 
       // size and alignment
       for (int size = 0; size < 8; size++) begin
@@ -2244,8 +2625,11 @@
       check(!error, "LINE_COUNT read while running got ERROR");
       read_global(16'h0004, status);
       check(status[3:0] == 4'b1110, $sformatf("GLOBAL_STATUS drained bits %b with head 0 running", status[3:0]));
-      ahb_transfer(1'b1, 16'h0004, 32'h0, data, error);
-      check(error, "write to GLOBAL_STATUS did not get ERROR");
+      ahb_transfer(1'b1, 16'h0004, ~STATUS_QUEUE_FULL, data, error);
+      check(!error, "write to GLOBAL_STATUS with head 0 running got ERROR");
+      read_global(16'h0004, status);
+      check(status[9:5] == 5'b00110 && status[3:0] == 4'b1110,
+            $sformatf("GLOBAL_STATUS 0x%08h after a write of all ones but bit 9 with head 0 running", status));
 
       // pix_last at beat 1000 instead of 1023 sets FRAMING and changes nothing else
       while (beat0_cycle[0].size() < 3) @(posedge clk);
@@ -2262,7 +2646,7 @@
       $display("test %s", name);
         case (name)
           "workload", "marks": watchdog_ns = 1_300_000;
-          "range", "reset_core", "bist": watchdog_ns = 1_000_000;
+          "range", "reset_core", "bist", "merge": watchdog_ns = 1_000_000;
           "reset_fabric", "stop", "tap": watchdog_ns = 800_000;
           default: watchdog_ns = 500_000;
         endcase
