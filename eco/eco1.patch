diff -ruN a/rtl/job_scheduler.sv b/rtl/job_scheduler.sv
--- a/rtl/job_scheduler.sv	2026-12-27 03:02:01.850457655 +0000
+++ b/rtl/job_scheduler.sv	2026-12-27 03:18:29.281187483 +0000
@@ -170,6 +170,7 @@
   logic            starts_window;
   logic            engines_reading;
   logic            window_hold;
+  logic            pending_hold;
   logic [7:0]      take_mask;
   logic [7:0]      take_window;
 
@@ -186,8 +187,12 @@
     end
 
     // The tap sets swap at a window start, so no lane may be reading taps then.
-    window_hold = frame_valid && levels_clear && starts_window;
-    frame_take = frame_valid && levels_clear && !(starts_window && engines_reading);
+    // A window start also waits while the pending readout copy is full (window 0 aside: the copy is empty after
+    // reset). Engines keep starting during that wait, because the readout that empties the copy can depend on
+    // jobs that are already issued.
+    pending_hold = starts_window && pending_valid;
+    window_hold = frame_valid && levels_clear && starts_window && !pending_valid;
+    frame_take = frame_valid && levels_clear && !(starts_window && engines_reading) && !pending_hold;
     window_start = frame_take && starts_window;
     frame_slot = next_slot[0];
     take_mask = starts_window ? mask_pending : mask_current;
@@ -807,6 +812,9 @@
     if (!reset) begin
       handback_early: assert (last_read == handback_delay[SLOT_HANDBACK - 1]);
       readout_overrun: assert (!(window_start && !first_frame && pending_valid && !readout_ready));
+      pending_after_reset: assert (!(first_frame && pending_valid));
+      window_start_full: assert (!(window_start && pending_valid));
+      hold_blocks_starts: assert (!(pending_valid && window_hold));
       retire_unknown_job: assert (!(retire_valid && !job_valid[retire_job]));
       refill_without_job: assert (!(refill_done && queue_refilled == 4'(JOBS)));
       stale_issue: assert (!issue_fire || (issue_select & release_due & ~release_issued & ~release_blocked & release_reserve_ok) != '0);
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-27 03:10:54.622485901 +0000
+++ b/model/make_cases.py	2026-12-27 03:10:54.632186918 +0000
@@ -405,6 +405,43 @@
     return stream.items, meta(period=0)
 
 
+def case_hold_stall():
+    # Windows 1 and 2 have no channel on, so they make no band-0 job that could throttle
+    # the input while the result stream is stalled, and frame 1536 arrives on time.
+    packets = {
+        300: (bm.config_beats(0x00, DEFAULT), 60),
+        1300: (bm.config_beats(0xFF, SYM8), 60),
+    }
+    return sustained(13, 2049, {512, 1024, 1536, 2048}, packets), meta()
+
+
+def case_hold_fast():
+    packets = {
+        300: (bm.config_beats(0x00, DEFAULT), 20),
+        1300: (bm.config_beats(0xFF, SYM8), 20),
+    }
+    items = sustained(14, 2049, {512, 1024, 1536, 2048}, packets, frame_gap=0)
+    return items, meta(period=0)
+
+
+def case_hold_reset():
+    packets = {
+        300: (bm.config_beats(0x00, DEFAULT), 20),
+        1300: (bm.config_beats(0xFF, SYM8), 20),
+    }
+    items = sustained(15, 1538, {512, 1024, 1536}, packets, frame_gap=0)
+
+    # Frame 1537 and the first beat of frame 1538 fill the input queue behind the held frame 1536.
+    # The reset comes 12,000 cycles later, about a third of the way through the hold, and the
+    # second beat waits through it as the packet that the block drops.
+    signal = mixture(16, 1026)
+    first, second = bm.frame_beats(signal[0])
+    items += [first, bm.Reset(3, 1, 12000), second]
+    for n in range(1025):
+        items += bm.frame_beats(signal[n + 1], mark=n in (512, 1024))
+    return items, meta(period=0)
+
+
 CASES = {
     "workload": case_workload,
     "tones": case_tones,
@@ -418,6 +455,9 @@
     "window_numbers": case_window_numbers,
     "reset_random": case_reset_random,
     "reset_beats": case_reset_beats,
+    "hold_stall": case_hold_stall,
+    "hold_fast": case_hold_fast,
+    "hold_reset": case_hold_reset,
 }
 
 
diff -ruN a/tb/burdekin_tb.sv b/tb/burdekin_tb.sv
--- a/tb/burdekin_tb.sv	2026-12-27 03:10:54.621809653 +0000
+++ b/tb/burdekin_tb.sv	2026-12-27 03:10:54.632020810 +0000
@@ -19,6 +19,7 @@
   localparam longint MISSING_TIMEOUT = 150_000;
   localparam longint READOUT_ALLOWANCE = 200_000;
   localparam longint STALL_CYCLES = 120_000;
+  localparam longint HOLD_STALL_CYCLES = 240_000; // from about frame 570 to frame 1770
   localparam longint DRAIN_INTERVAL = 1_000;
   localparam longint RESET_HOLD = 25_600;         // one level-7 period of result traffic
 
@@ -87,6 +88,10 @@
   bit drain_case = 1'b0;
   bit resets_case = 1'b0;
   bit lossless_resets = 1'b0;                 // every record must arrive before the next reset
+  bit hold_case = 1'b0;
+  bit hold_reset_case = 1'b0;
+  longint stall_cycles = STALL_CYCLES;
+  int readout_records = 0;                    // RMS records of window 0
 
   // RUN STATE
   longint cycle = 0;
@@ -121,6 +126,14 @@
   longint last_take_cycle = -1_000_000;
   int stall_state = 0;                        // 0 before, 1 during, 2 after
   longint stall_start = 0;
+  int window3_index = -1;                     // item of the frame that starts window 3
+  int window3_outstanding = 0;                // RMS records of window 0 not yet taken at its offer
+  longint window3_offer_cycle = -1;
+  longint window3_wait = 0;                   // longest wait of a beat from that offer on
+  longint window3_taken_cycle = -1;           // edge that transferred its last beat
+  longint hold_reset_cycle = -1;              // first reset edge after the initial reset
+  int hold_reset_outstanding = 0;             // RMS records of window 0 not yet taken then
+  logic hold_reset_ready = 1'b1;              // s_axis_tready at that edge
   longint input_blocked = 0;
   longint workload_blocked = 0;
   bit measuring = 1'b0;
@@ -233,6 +246,11 @@
     rms_last_window = -1;
   endfunction
 
+  function automatic bit opens_window(int index);
+    return parse_state == 1 && frame_head[index] && stimulus[index][65] && frame_number > 0
+           && frame_number - window_start >= MIN_WINDOW;
+  endfunction
+
   function automatic bit all_arrived();
     return next_expected[0] == expected_count[0] && next_expected[1] == expected_count[1];
   endfunction
@@ -368,18 +386,23 @@
     workload_case = test_name == "workload";
     tones_case = test_name == "tones";
     random_ready = test_name == "ready_random" || test_name == "resets";
-    stall_case = test_name == "ready_stall";
+    stall_case = test_name == "ready_stall" || test_name == "hold_stall";
     drain_case = test_name == "mask_drain";
     resets_case = test_name == "resets";
     lossless_resets = test_name == "reset_random" || test_name == "reset_beats";
+    hold_case = test_name == "hold_stall" || test_name == "hold_fast" || test_name == "hold_reset";
+    hold_reset_case = test_name == "hold_reset";
+    if (test_name == "hold_stall") stall_cycles = HOLD_STALL_CYCLES;
     if (first_reset < 1) fail($sformatf("+first_reset=%0d is below one cycle", first_reset));
 
     restart_tracking();
     load_case();
     halt_on_error();
+    for (int k = 0; k < expected_count[1]; k++)
+      if (expected_data[1][k][47:40] == 8'd0 && expected_segment[1][k] == 0) readout_records++;
 
     hold_limit = MISSING_TIMEOUT;
-    if (stall_case) hold_limit += STALL_CYCLES;
+    if (stall_case) hold_limit += stall_cycles;
     if (drain_case) hold_limit += DRAIN_INTERVAL * longint'(expected_count[0] + expected_count[1]);
     watchdog_limit = longint'(first_reset + READY_TIMEOUT) + gap_total + reset_total + 4 * longint'(beat_count)
                      + FRAME_CYCLES * longint'(frame_total) + READOUT_ALLOWANCE + hold_limit;
@@ -406,7 +429,7 @@
     if (resets_case && reset_forecast > cycle && reset_forecast - cycle <= RESET_HOLD && forecast_turn % 3 != 2)
       m_axis_tready <= cycle + 1 == reset_forecast && forecast_turn % 3 == 1;
     else if (random_ready) m_axis_tready <= next_random();
-    else if (stall_case) m_axis_tready <= stall_state != 1 || cycle + 1 >= stall_start + STALL_CYCLES;
+    else if (stall_case) m_axis_tready <= stall_state != 1 || cycle + 1 >= stall_start + stall_cycles;
     else if (drain_case) m_axis_tready <= cycle + 1 - last_take_cycle > DRAIN_INTERVAL;
     else m_axis_tready <= 1'b1;
   end
@@ -488,6 +511,11 @@
     if (!rst_n && rst_previous) begin
       reset_edges++;
       if (reset_edges > 1) begin
+        if (hold_reset_case && segment == 0) begin
+          hold_reset_cycle = cycle;
+          hold_reset_outstanding = readout_records - next_expected[1];
+          hold_reset_ready = s_axis_tready;
+        end
         if (m_axis_tvalid && m_axis_tready) reset_taken++;
         else if (m_axis_tvalid) reset_offered++;
         else reset_idle++;
@@ -509,7 +537,7 @@
     end
     if (stall_case && started && stall_state == 0 && rst_n && rst_previous && wake_count < 0 && !s_axis_tready)
       fail("s_axis_tready low before the stall with m_axis_tready high");
-    if (stall_case && stall_state == 1 && cycle >= stall_start + STALL_CYCLES) stall_state = 2;
+    if (stall_case && stall_state == 1 && cycle >= stall_start + stall_cycles) stall_state = 2;
 
     if (!rst_n) armed = 1'b1;
     rst_previous = rst_n;
@@ -583,6 +611,7 @@
         fail($sformatf("stimulus item %0d not taken for %0d cycles", index, cycle - since));
     end while (!in_transfer);
     s_axis_tvalid = 1'b0;
+    if (window3_index >= 0 && cycle - since > window3_wait) window3_wait = cycle - since;
   endtask
 
   task automatic track_beat(int index);
@@ -627,9 +656,16 @@
       if (workload_case && index == sustained_first) measuring = 1'b1;
 
       if (item[79:72] == KIND_BEAT) begin
+        // The hold cases need window 3 to start while window 0 is still read out.
+        if (hold_case && !held && window_number == 2 && opens_window(index)) begin
+          window3_index = index;
+          window3_offer_cycle = cycle;
+          window3_outstanding = readout_records - next_expected[1];
+        end
         if (!held) offer(item);
         held = 1'b0;
         wait_taken(index);
+        if (window3_index >= 0 && index == window3_index + 1) window3_taken_cycle = cycle;
         track_beat(index);
         index++;
       end else begin
@@ -693,7 +729,24 @@
     if (stall_case) begin
       if (stall_state != 2) fail("the result stall never started or never ended");
       halt_on_error();
-      $display("FIGURE stall_backpressure_cycles %0d", input_blocked);
+      if (!hold_case) $display("FIGURE stall_backpressure_cycles %0d", input_blocked);
+    end
+    if (hold_case) begin
+      if (window3_index < 0) fail("no frame started window 3");
+      else if (window3_outstanding <= 0) fail("window 3 started after the readout of window 0 had ended");
+      halt_on_error();
+      $display("BENCH hold: window 3 offered at cycle %0d with %0d of %0d RMS records of window 0 outstanding, longest beat wait after it %0d cycles",
+               window3_offer_cycle, window3_outstanding, readout_records, window3_wait);
+    end
+    if (hold_reset_case) begin
+      if (hold_reset_cycle < 0) fail("no reset after the initial one");
+      else if (window3_taken_cycle < 0 || window3_taken_cycle >= hold_reset_cycle)
+        fail("the reset came before the frame that starts window 3 had transferred");
+      else if (hold_reset_ready) fail("s_axis_tready high at the reset edge, so the input was not held");
+      else if (hold_reset_outstanding <= 0) fail("the reset came after the readout of window 0 had ended");
+      halt_on_error();
+      $display("BENCH hold reset: reset edge at cycle %0d, %0d cycles after the frame that starts window 3 transferred, with s_axis_tready low and %0d of %0d RMS records of window 0 outstanding",
+               hold_reset_cycle, hold_reset_cycle - window3_taken_cycle, hold_reset_outstanding, readout_records);
     end
     if (workload_case) begin
       if (sustained_frames < 2 || first_head_cycle < 0) fail("no sustained frames were measured");
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-27 03:10:54.625792275 +0000
+++ b/tests/cases/README.rst	2026-12-27 03:10:54.635143885 +0000
@@ -52,3 +52,20 @@
 =========  ==================================================================
 
 The loudest-band rule of ``tones`` holds for its last closed window only. The level-7 path reaches back about 1,900 input frames, so the windows that see the zero history after reset leak enough to move the peak by one band. For the same reason that case runs 1,665 frames with marks at frames 1152 and 1664.
+
+Window-start hold
+-----------------
+
+The cases ``hold_stall`` and ``hold_fast`` run windows of 512 frames with the channel masks FF, 00, 00 and FF, so windows 0 to 3 start at frames 0, 512, 1024 and 1536, and a mark at frame 2048 closes window 3. The mask-0 packet is placed before frame 300 and the FF packet, with the symlet taps, before frame 1300. A window with mask 0 has no band-0 job that could throttle the input, so window 3 is offered while the readout of window 0 is still running and window 1 waits for its readout in the pending copy. The frame that starts window 3 must then wait until that copy is free, and every record of windows 0 and 3 must arrive.
+
+==============  ======================  ==============================================================
+Case            Frames                  ``m_axis_tready``
+==============  ======================  ==============================================================
+``hold_stall``  One every 200 cycles    Low for 240,000 cycles from the first RMS record of window 0, until about frame 1770
+``hold_fast``   Back to back            High
+``hold_reset``  Back to back            High
+==============  ======================  ==============================================================
+
+In ``hold_fast`` a mask-0 window lasts about 1,000 cycles, against about 37,700 for the readout of a full window. The testbench fails either case if the frame that starts window 3 is offered after the last RMS record of window 0 has arrived, because the case would then miss the hazard.
+
+The case ``hold_reset`` resets the block during that wait. It plays the windows of ``hold_fast`` up to frame 1536, then frame 1537 and the first beat of frame 1538, which fill the input queue behind the held frame. After 12,000 idle cycles, about a third of the way through the wait, a mode-3 reset of one cycle follows, and the second beat of frame 1538 waits through it as the packet that the block drops. The next segment runs 1,025 frames with the settings after reset (all channels on, default taps) and marks at frames 512 and 1024, so the readouts of its windows 0 and 1 are both checked in full. Besides the check on the offer of window 3, the testbench fails the case unless, at the reset edge, the frame that starts window 3 has transferred, ``s_axis_tready`` is low and at least one RMS record of window 0 is still outstanding.
