--- a/tb/ofp_tb.sv
+++ b/tb/ofp_tb.sv
@@ -322,19 +322,11 @@
   endfunction
 
   // The design takes in an event whose bank still holds an older slice and keeps it until that slice has
-  // left. Such an event fixes its slice only then, so no mode change may be made while one is held.
+  // left. Such an event fixes its slice only then, so no mode change may be made while one is held. The
+  // banks alternate with each opened slice, so the open slice is held while two older ones still wait for
+  // their tensors.
   function automatic bit event_held();
-    bit parity_used [2];
-    parity_used[0] = 0;
-    parity_used[1] = 0;
-    if (slice_open)
-      parity_used[slice_index[0]] = 1;
-    foreach (unstreamed[i]) begin
-      if (parity_used[unstreamed[i] % 2])
-        return 1;
-      parity_used[unstreamed[i] % 2] = 1;
-    end
-    return 0;
+    return unstreamed.size() + (slice_open ? 1 : 0) > 2;
   endfunction
 
   // Power handshake state
@@ -1475,21 +1467,33 @@
   // microsecond would take 36 minutes of event time, so the bench moves its event clock ahead instead.
   //
   // After a gap the jump itself closes the reference slice, whose tensor then holds the stream for about
-  // 920 cycles. The header of the measured slice follows that tensor, so it shows the latency only where
-  // the event had to wait for its bank until then (an even jump). That wait counts, since no other event
-  // is in the design. Where the header merely follows the tensor, the latency is hidden and not counted.
+  // 920 cycles, and the header of the measured slice follows that tensor. The bench therefore also times
+  // the event's stay in the slice stage: events of a hot pixel offered right behind it fill the input
+  // stages and are taken again only once it has left. Past the slice stage both cases take the same way,
+  // so the latency after a gap is that of the time-out case plus the difference of the two stays.
   localparam int     JUMP_CASES        = 6;
   localparam longint JUMP_SLICES [JUMP_CASES]    = '{2, 3, 4, 101, 65537, 2147483647};
   localparam int     JUMP_SLICE_LEN [JUMP_CASES] = '{10000, 10000, 10000, 10000, 1, 1};
   localparam int     JUMP_PARK_TIMEOUT = 30;
   localparam longint JUMP_LONGEST_WAIT = 100000000;
+  localparam int     JUMP_HOT_X        = 1279;
+  localparam int     JUMP_HOT_Y        = 719;
+  localparam int     JUMP_HOT_EVENTS   = 8;
 
   // Move the event clock ahead to t
   function automatic void skip_rt(logic [31:0] t);
     rt_base_us += t - rt_us();
   endfunction
 
-  task automatic jump_case(int case_index, bit after_timeout, int place, inout int worst);
+  // Cycles from the measured event's accept to the first hot-pixel event taken after ev_ready fell
+  function automatic int slice_stage_stay();
+    for (int i = 2; i < accept_cycles.size(); i++)
+      if (accept_cycles[i] - accept_cycles[i - 1] > 1)
+        return int'(accept_cycles[i] - accept_cycles[0]);
+    return -1;
+  endfunction
+
+  task automatic jump_case(int case_index, bit after_timeout, int place, output int latency, output int stay);
     longint      jump;
     int unsigned len;
     bit          skip;
@@ -1500,10 +1504,11 @@
     int unsigned index_before;
     int          key;
     int          closed_key;
-    int          latency;
     longint      cause;
     longint      deadline;
     string       how;
+    latency = -1;
+    stay = -1;
     jump = JUMP_SLICES[case_index];
     len = JUMP_SLICE_LEN[case_index];
     skip = jump * len > JUMP_LONGEST_WAIT;
@@ -1556,14 +1561,23 @@
     wait_stream_idle();
     repeat (100) @(posedge clk);
 
-    // Measure the event alone, then close its slice
+    // Measure the event alone with hot-pixel events behind it, then close its slice
     key = int'((index_before + 32'(jump)) & 32'hFF_FFFF);
     header_cycle_of.delete(key);
     if (!after_timeout)
       end_cycle_of.delete(closed_key);
     marked_word = cell_word(t, x, 45 * partition + 20);
     marked_pending = 1;
+    accept_cycles.delete();
+    log_accepts = 1;
     push_event(marked_word);
+    for (int i = 0; i < JUMP_HOT_EVENTS; i++)
+      push_event(event_word(t, JUMP_HOT_X, JUMP_HOT_Y));
+    drain_events();
+    log_accepts = 0;
+    stay = slice_stage_stay();
+    if (stay < 0)
+      fail($sformatf("jump of %0d slices, %s: hot-pixel events behind the event were never held", jump, how));
     push_event(cell_word(t + len, x, 45 * ((partition + 2) % 4) + 30));
     drain_events();
     if (slice_index != index_before + 32'(jump) + 1)
@@ -1575,24 +1589,13 @@
       fail($sformatf("no tensor for the slice of the event after a jump of %0d slices", jump));
       return;
     end
-    latency = int'(header_cycle_of[key] - marked_cycle) - 3;
 
-    // Count only an event that found its bank free and the stream idle
-    if (!after_timeout && end_cycle_of.exists(closed_key) && header_cycle_of[key] <= end_cycle_of[closed_key] + 4)
-      note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s%s: latency hidden, the header followed the tensor of the slice that the jump closed (at most %0d cycles, not counted)",
-                     jump, len, how, skip ? " (event clock moved ahead)" : "", latency));
-    else if (!after_timeout && end_cycle_of.exists(closed_key) && end_cycle_of[closed_key] > marked_cycle) begin
-      note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s%s: latency %0d cycles, %0d of them waiting for its bank while the slice that the jump closed was streamed",
-                     jump, len, how, skip ? " (event clock moved ahead)" : "", latency,
-                     end_cycle_of[closed_key] - marked_cycle));
-      if (latency > worst)
-        worst = latency;
-    end else begin
-      note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s%s: latency %0d cycles", jump, len, how,
-                     skip ? " (event clock moved ahead)" : "", latency));
-      if (latency > worst)
-        worst = latency;
-    end
+    // Take the header's latency only where the stream was idle for it
+    if (after_timeout || !end_cycle_of.exists(closed_key) || end_cycle_of[closed_key] + 4 < header_cycle_of[key])
+      latency = int'(header_cycle_of[key] - marked_cycle) - 3;
+    note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s%s: %0d cycles from the accept to the slice stage's release, header %0d cycles after the accept%s",
+                   jump, len, how, skip ? " (event clock moved ahead)" : "", stay, header_cycle_of[key] - marked_cycle,
+                   (latency < 0) ? ", behind the tensor of the slice that the jump closed" : ""));
     wait_tensors();
   endtask
 
@@ -1600,22 +1603,56 @@
     int worst;
     int place;
     int unsigned len;
+    int latency [2];
+    int stay [2];
+    int rest;
+    int rest_first;
+    int counted;
     worst = 0;
     place = 0;
     len = 0;
+    rest_first = -1;
+    counted = 0;
     start_up();
     reg_write(REG_PARK_TIMEOUT, JUMP_PARK_TIMEOUT);
+    write_hot_pixel(0, 1, JUMP_HOT_X, JUMP_HOT_Y);
+    wait_cross();
+    model_hot_pixel(0, 1, JUMP_HOT_X, JUMP_HOT_Y);
     for (int c = 0; c < JUMP_CASES; c++) begin
       if (JUMP_SLICE_LEN[c] != len) begin
         len = JUMP_SLICE_LEN[c];
         configure(len, 1, 0, 1000, 50, 3, 1024);
       end
       for (int after_timeout = 0; after_timeout < 2; after_timeout++) begin
-        jump_case(c, after_timeout == 1, place, worst);
+        jump_case(c, after_timeout == 1, place, latency[after_timeout], stay[after_timeout]);
         place++;
       end
+      if (latency[1] < 0 || stay[0] < 0 || stay[1] < 0) begin
+        fail($sformatf("jump of %0d slices: no latency measured", JUMP_SLICES[c]));
+        continue;
+      end
+
+      // The way past the slice stage takes the same cycles for every jump
+      rest = latency[1] - stay[1];
+      if (rest_first < 0)
+        rest_first = rest;
+      else if (rest != rest_first)
+        fail($sformatf("jump of %0d slices: %0d cycles past the slice stage, %0d for the first jump", JUMP_SLICES[c],
+                       rest, rest_first));
+      if (latency[0] < 0)
+        latency[0] = stay[0] + rest;
+      for (int i = 0; i < 2; i++) begin
+        note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s: latency %0d cycles", JUMP_SLICES[c], len,
+                       (i == 1) ? "after the park time-out and a wake" : "after a gap in the events", latency[i]));
+        counted++;
+        if (latency[i] > worst)
+          worst = latency[i];
+      end
     end
     flush();
+    note($sformatf("%0d of %0d jump cases counted", counted, 2 * JUMP_CASES));
+    if (counted != 2 * JUMP_CASES)
+      fail($sformatf("only %0d of %0d jump cases measured", counted, 2 * JUMP_CASES));
     if (worst > 36)
       fail($sformatf("latency %0d cycles after a jump exceeds 36", worst));
     $display("FIGURE latency_jump_cycles %0d", worst);
@@ -3932,7 +3969,11 @@
   task automatic run_test(string name);
     case (name)
       "workload":     run_workload();
-      "latency":      run_latency();
+      // The patched design bounds the latency after a slice jump too, so its latency run measures both
+      "latency": begin
+        run_latency();
+        run_latency_jump();
+      end
       "latency_jump": run_latency_jump();
       "hotpix":       run_hotpix();
       "boundary":     run_boundary();
@@ -3995,7 +4036,7 @@
     if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
       longint events;
       real clock_ns;
-      watchdog_us = (test_name == "latency_jump") ? 100000 : 20000;
+      watchdog_us = (test_name == "latency" || test_name == "latency_jump") ? 100000 : 20000;
       if (!$value$plusargs("period_ns=%f", clock_ns))
         clock_ns = 10.0;
       if ($value$plusargs("events=%d", events))
