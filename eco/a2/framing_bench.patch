--- a/tests/framing/framing_tb.sv
+++ b/tests/framing/framing_tb.sv
@@ -12,11 +12,13 @@
   localparam int  LANE_ALMOST_FULL = 248;
   localparam int  READ_LATENCY = 2;         // cfg_rdata is valid from the second cycle after cfg_valid
   localparam int  GEOMETRY_SETTLE = 12;     // cycles for the geometry flags to follow a write
-  localparam int  STALL_WINDOW = 4;         // cycles a low in_ready may take to open a gap in a frame
   localparam int  FILL_MARGIN = 8;          // cycles of slack around the fill decision
   localparam int  PIPELINE_ALLOWANCE = 4;   // registers from the builder to the lane port, with one to spare
   localparam int  LIVENESS_CYCLES = 64;     // quiet cycles after which a stopped partition must say so
   localparam int  ENABLE_ALLOWANCE = 8;     // cycles for status_idle to follow cfg_enable
+  localparam int  SHORTEST_FRAMES = 16;     // frames a stream in each SWAP setting of the 2-word phase
+  localparam int  ISOLATED_FRAMES = 6;      // 1-word packets a stream in each SWAP setting, each sent to an idle stream
+  localparam int  START_LATENCY = 14;       // cycles from a taken tlast to the first lane word of its 2-word frame
 
   localparam int  REGISTER_COUNT = 7;       // SYMBOL_BITS to FILL_TIMEOUT, word offsets 0 to 6
   localparam int  COUNTER_WORD = 8;         // FRAMES, FILLS, PADDED, TRUNCATED at word offsets 8 to 11
@@ -125,7 +127,7 @@
   int     lane_level[4];
   int     lane_drain_percent[4];
   bit     lane_ready_next[4];
-  longint lane_low_cycle[4];                // last cycle with xbar_ready low
+  bit [1:0] ready_past[4];                  // xbar_ready one cycle and two cycles before
   longint any_lane_low_cycle;
   longint last_word_cycle;                  // last cycle with a lane word on any lane
 
@@ -147,6 +149,20 @@
   longint begun_count[2][4];
   longint count_base[2][4];                 // done_count at the last clear
 
+  // FRAME RATE OF THE 2-WORD PHASE
+  bit     rate_check;                       // frame starts are timed
+  longint previous_start[2];                // cycle of the stream's last frame start, or -1
+  int     rate_intervals[2];                // intervals timed
+  int     rate_late[2];                     // intervals over 4 T cycles
+  longint rate_longest[2];
+
+  // FRAME START LATENCY OF THE 2-WORD PHASE
+  bit     latency_check;                    // frames from isolated packets are timed
+  longint last_taken[2];                    // cycle in which the stream's last tlast was taken
+  int     latency_count[2][2];              // frames timed, by stream and lane (X, Y)
+  int     latency_wrong[2][2];
+  string  latency_list[2][2];
+
   // CONFIGURATION MODEL
   geometry_t geometry[2];
   bit [31:0] register_value[2][REGISTER_COUNT];
@@ -363,6 +379,7 @@
       lane_stream[n] = -1;
       lane_level[n] = 0;
       lane_ready_next[n] = 1;
+      ready_past[n] = '0;
     end
     for (int s = 0; s < 2; s++) begin
       stream_lane[s] = -1;
@@ -372,6 +389,7 @@
       x_lane_stalls[s] = 0;
       y_late_reported[s] = 0;
       x_after_stop[s] = 0;
+      previous_start[s] = -1;
       for (int k = 0; k < 4; k++) begin
         done_count[s][k] = 0;
         begun_count[s][k] = 0;
@@ -431,6 +449,9 @@
   function automatic void take_stream_words();
     for (int s = 0; s < 2; s++) begin
       if (presenting[s] && stream_ready[s]) begin
+        if (stream_last[s]) begin
+          last_taken[s] = cycle;
+        end
         tracker[s].accept(stream_data[s], stream_last[s], cycle + 1);
         void'(source_data[s].pop_front());
         void'(source_last[s].pop_front());
@@ -450,6 +471,8 @@
       end
     end
 
+    // Once a frame's first word is out, its words leave one a cycle. The partition registers
+    // xbar<n>_ready and sends from a register, so only a low ready two cycles before excuses a gap.
     for (int n = 0; n < 4; n++) begin
       if (lane_valid[n]) begin
         last_word_cycle = cycle;
@@ -459,8 +482,9 @@
         if (lane_frame[n] != null) begin
           check_word(n);
         end
-      end else if (lane_frame[n] != null && lane_low_cycle[n] < cycle - STALL_WINDOW) begin
-        fail($sformatf("lane %0d: gap at word %0d of a frame while the lane was ready", n, lane_word[n]));
+      end else if (lane_frame[n] != null && ready_past[n][1]) begin
+        fail($sformatf("lane %0d: gap at word %0d of %0d of a frame begun at cycle %0d, with xbar%0d_ready high two cycles before",
+                       n, lane_word[n], frame_length(lane_frame[n]), lane_start[n], n));
       end
     end
 
@@ -549,6 +573,29 @@
       begun_count[s][COUNT_FILLS]++;
     end
 
+    // FRAME RATE
+    // A carrier's two lanes take one word each in 8 cycles, so a stream whose next payload is
+    // already buffered must begin a T-word frame within 4 T cycles of the one before.
+    if (rate_check && previous_start[s] >= 0 && !fill && ready >= 0 && ready <= previous_start[s]) begin
+      rate_intervals[s]++;
+      if (cycle - previous_start[s] > rate_longest[s]) begin
+        rate_longest[s] = cycle - previous_start[s];
+      end
+      if (cycle - previous_start[s] > 4 * frame_length(expected)) begin
+        rate_late[s]++;
+      end
+    end
+    previous_start[s] = cycle;
+
+    // FRAME START LATENCY
+    if (latency_check && !fill) begin
+      latency_count[s][y]++;
+      latency_list[s][y] = {latency_list[s][y], $sformatf(" %0d", cycle - last_taken[s])};
+      if (cycle - last_taken[s] != START_LATENCY) begin
+        latency_wrong[s][y]++;
+      end
+    end
+
     lane_frame[n] = expected;
     lane_word[n] = 0;
     lane_stream[n] = s;
@@ -663,8 +710,8 @@
   // LANE MODEL
   function automatic void update_lanes();
     for (int n = 0; n < 4; n++) begin
+      ready_past[n] = {ready_past[n][0], lane_ready[n]};
       if (!lane_ready[n]) begin
-        lane_low_cycle[n] = cycle;
         any_lane_low_cycle = cycle;
         total_stalls += lane_frame[n] != null;
       end
@@ -1164,6 +1211,138 @@
       stop_inside = rng.chance(50);
       traffic_epoch(packets, stop_inside);
     end
+    shortest_frames();
+  endtask
+
+  // Writes a geometry in register order with no draw from the seed.
+  task automatic configure_stream_fixed(int s, geometry_t value);
+    queue_access(1, s, 0, 32'(value.symbol_bits), 1);
+    queue_access(1, s, 1, 32'(value.header_words), 1);
+    queue_access(1, s, 2, 32'(value.payload_words), 1);
+    queue_access(1, s, 3, 32'(value.pilot_period), 1);
+    queue_access(1, s, 4, 32'(value.pilot_words), 1);
+    queue_access(1, s, 5, value.header_pattern, 1);
+    queue_access(1, s, 6, 32'(value.fill_timeout), 1);
+    wait_accesses();
+  endtask
+
+  function automatic bit stream_idle(int s);
+    return source_data[s].size() == 0 && !presenting[s] && tracker[s].word_data.size() == 0
+           && stream_lane[s] < 0;
+  endfunction
+
+  // One 1-word packet at a time on each stream, sent once the stream has nothing buffered and
+  // its last frame has left, after a few more idle cycles. Every frame must reach its lane
+  // START_LATENCY cycles after the cycle in which its tlast was taken.
+  task automatic isolated_frames();
+    int sent[2];
+    int quiet[2];
+    int waited;
+    for (int s = 0; s < 2; s++) begin
+      sent[s] = 0;
+      quiet[s] = 0;
+      for (int y = 0; y < 2; y++) begin
+        latency_count[s][y] = 0;
+        latency_wrong[s][y] = 0;
+        latency_list[s][y] = "";
+      end
+    end
+    latency_check = 1;
+    waited = 0;
+    while ((sent[0] < ISOLATED_FRAMES || sent[1] < ISOLATED_FRAMES || !stream_idle(0) || !stream_idle(1))
+           && waited < 4000) begin
+      for (int s = 0; s < 2; s++) begin
+        quiet[s] = stream_idle(s) ? quiet[s] + 1 : 0;
+        if (sent[s] < ISOLATED_FRAMES && quiet[s] > sent[s] + 2 * s) begin
+          source_data[s].push_back({32'(sent[s] + 1) * 32'hC2B2_AE35, 32'(s + 1) * 32'h27D4_EB2F});
+          source_last[s].push_back(1);
+          source_wait[s].push_back(0);
+          sent[s]++;
+          quiet[s] = 0;
+        end
+      end
+      next_cycle();
+      waited++;
+    end
+    latency_check = 0;
+    if (waited >= 4000) begin
+      fail($sformatf("isolated 1-word packets still in the partition after 4000 cycles with swap %0d", swap_now));
+    end
+
+    for (int s = 0; s < 2; s++) begin
+      $display("stream %0d: isolated 2-word frames with swap %0d, tlast to first lane word: X%s, Y%s cycles", s,
+               swap_now, latency_list[s][0], latency_list[s][1]);
+      if (latency_count[s][0] + latency_count[s][1] != ISOLATED_FRAMES || latency_count[s][0] == 0
+          || latency_count[s][1] == 0) begin
+        fail($sformatf("stream %0d: %0d X and %0d Y frames timed of %0d isolated 1-word packets with swap %0d", s,
+                       latency_count[s][0], latency_count[s][1], ISOLATED_FRAMES, swap_now));
+      end
+      if (latency_wrong[s][0] + latency_wrong[s][1] > 0) begin
+        fail($sformatf("stream %0d: %0d of %0d isolated 2-word frames with swap %0d reached their lane other than %0d cycles after tlast (X%s, Y%s)",
+                       s, latency_wrong[s][0] + latency_wrong[s][1], latency_count[s][0] + latency_count[s][1],
+                       swap_now, START_LATENCY, latency_list[s][0], latency_list[s][1]));
+      end
+    end
+  endtask
+
+  // Continuous 2-word frames (H = 1, W = 1) on both streams with SWAP at 0 and then 1, the same
+  // for every seed, and then isolated packets of the same geometry. The lanes take every word,
+  // so each stream runs at its own frame rate, and each stream is reported once a setting.
+  task automatic shortest_frames();
+    geometry_t value[2];
+
+    value[0] = reset_geometry();
+    value[0].symbol_bits = 3'd2;
+    value[0].header_words = 8'd1;
+    value[0].payload_words = 8'd1;
+    value[0].pilot_period = 8'd0;
+    value[0].header_pattern = 32'h5A0F_C3E1;
+    value[1] = value[0];
+    value[1].symbol_bits = 3'd5;
+    value[1].pilot_period = 8'd3;
+    value[1].pilot_words = 8'd2;
+    value[1].header_pattern = 32'h2D96_87B4;
+
+    for (int swap = 0; swap < 2; swap++) begin
+      stop_and_wait();
+      swap_request = swap;
+      wait_cycles(2);
+      swap_now = swap_request;
+      set_lanes(100, 0);
+      source_gap_percent = 0;
+      for (int s = 0; s < 2; s++) begin
+        configure_stream_fixed(s, value[s]);
+        for (int k = 0; k < SHORTEST_FRAMES; k++) begin
+          source_data[s].push_back({32'(SHORTEST_FRAMES * swap + k) * 32'h9E37_79B9, 32'(s + 1) * 32'h85EB_CA6B});
+          source_last[s].push_back(1);
+          source_wait[s].push_back(0);
+        end
+        previous_start[s] = -1;
+        rate_intervals[s] = 0;
+        rate_late[s] = 0;
+        rate_longest[s] = 0;
+      end
+
+      rate_check = 1;
+      set_enable(1);
+      wait_traffic(4000);
+      rate_check = 0;
+      isolated_frames();
+      stop_and_wait();
+
+      for (int s = 0; s < 2; s++) begin
+        $display("stream %0d: %0d frame intervals of 2-word frames with swap %0d, longest %0d cycles", s,
+                 rate_intervals[s], swap, rate_longest[s]);
+        if (rate_intervals[s] < SHORTEST_FRAMES - 1) begin
+          fail($sformatf("stream %0d: %0d of %0d 2-word frame intervals timed with swap %0d", s, rate_intervals[s],
+                         SHORTEST_FRAMES - 1, swap));
+        end
+        if (rate_late[s] > 0) begin
+          fail($sformatf("stream %0d: %0d of %0d 2-word frames began more than 8 cycles after the one before, up to %0d, with swap %0d",
+                         s, rate_late[s], rate_intervals[s], rate_longest[s], swap));
+        end
+      end
+    end
   endtask
 
   task automatic test_reset();
@@ -1255,7 +1434,6 @@
       tracker[s] = new();
     end
     for (int n = 0; n < 4; n++) begin
-      lane_low_cycle[n] = 0;
       lane_drain_percent[n] = 100;
     end
     any_lane_low_cycle = 0;
@@ -1267,6 +1445,8 @@
     swap_request = 0;
     checks_armed = 0;
     reset_end_cycle = 0;
+    rate_check = 0;
+    latency_check = 0;
     source_gap_percent = 0;
     idle_previous = 1;
     valid_previous = 0;
