--- a/tb/modulator_tb.sv
+++ b/tb/modulator_tb.sv
@@ -13,6 +13,10 @@
   localparam int  CORE_WAITS_MIN = 4;       // wait states of a core access at the nominal clocks
   localparam int  CORE_WAITS_MAX = 5;
   localparam int  TAIL_HOLD = 1500;         // cycles a long packet's tail waits after its payload
+  localparam int  SHORTEST_PAIRS = 8;       // pairs a stream in each SWAP setting of the 2-word phase
+  localparam int  ISOLATED_PAIRS = 3;       // lone pairs a stream in each SWAP setting
+  localparam int  ISOLATED_LATENCY = 41;    // Y packet's tlast edge to the pair's dac_frame edge
+  localparam int  ISOLATED_GAP = 64;        // quiet cycles before each lone pair
 
   // DUT PORTS
   logic              clk;
@@ -113,6 +117,9 @@
   longint        measure_start[2];
   longint        measure_end;
   longint        occupied_at_start[4];
+  longint        measure_last[2];           // last pair start while measuring
+  longint        occupied_at_last[4];
+  longint        y_latency[2];              // last pair start less its Y payload's edge
 
   // SOURCES
   bit [63:0]     source_data[2][$];
@@ -323,6 +330,11 @@
       occupied_at_start[x] = lane_check[x].occupied;
       occupied_at_start[y] = lane_check[y].occupied;
     end
+    if (measuring) begin
+      measure_last[c] = cycle;
+      occupied_at_last[x] = lane_check[x].occupied;
+      occupied_at_last[y] = lane_check[y].occupied;
+    end
 
     // X frame: always the next packet
     ready = tracker[s].payload_ready_cycle(registers.geometry[s]);
@@ -339,6 +351,7 @@
     if (ready >= 0 && ready + MIN_LATENCY > cycle) begin
       ready = -1;
     end
+    y_latency[c] = (ready >= 0) ? cycle - ready : -1;
     fill_frame = build_frame(registers.geometry[s], none, 1);
     if (ready >= 0 && fills_allowed) begin
       y_frame = tracker[s].peek(registers.geometry[s]);
@@ -592,6 +605,14 @@
     forever begin
       wait (apb_request);
 
+      // Pairs are counted afresh before an enabling write goes out, not after its response: the
+      // core takes the write some pclk cycles before apb_pready, and the first pair of the new
+      // phase can reach the lanes in between.
+      if (request_write && register_kind(request_address) == REGISTER_CTRL && request_data[CTRL_ENABLE]
+          && !registers.ctrl_enable) begin
+        carrier_pairs = '{0, 0};
+      end
+
       // A write that changes OFFSET may switch the sample format in any cycle before its
       // response, so the lane checks accept one switch between frames until then.
       format_write = request_checked && request_write && register_kind(request_address) == REGISTER_CTRL
@@ -628,7 +649,6 @@
     bit    across_reset;
     bit    done_before_reset;
     bit    started_in_reset;
-    bit    was_enabled;
     string fault;
 
     resets_before = core_reset_count;
@@ -658,15 +678,11 @@
     if (done_before_reset) begin
       return;
     end
-    was_enabled = registers.ctrl_enable;
     fault = registers.check(request_write, request_address, request_data, result_data, result_error,
                             busy_window(apb_start_cycle), request_forced, request_force);
     if (fault != "") begin
       fail(fault);
     end
-    if (registers.ctrl_enable && !was_enabled) begin
-      carrier_pairs = '{0, 0};
-    end
   endtask
 
   task automatic apb_request_and_wait(input bit write, input bit [11:0] address, input bit [31:0] data,
@@ -1113,6 +1129,138 @@
       run_phase(geometry0, geometry1, rng.range(4, 6), 1);
       clear_counters();
     end
+    isolated_frames();
+    shortest_frames();
+  endtask
+
+  // Packet words of the fixed phase, the same for every seed
+  function automatic bit [63:0] fixed_word(int s, int k);
+    return {32'(k) * 32'h9E37_79B9 ^ 32'(s), 32'(k + 1) * 32'h85EB_CA6B};
+  endfunction
+
+  // 2-word frames (H = 1, W = 1) of the fixed phase
+  function automatic geometry_t two_word_geometry(int s);
+    geometry_t result;
+    result = (s == 0) ? make_geometry(3, 1, 1, 0, 1) : make_geometry(5, 1, 1, 2, 1);
+    result.header_pattern = (s == 0) ? 32'h3C96_A55A : 32'hC1E4_2B7D;
+    return result;
+  endfunction
+
+  // Continuous 2-word frames (H = 1, W = 1) on both streams, with SWAP at 0 and then 1. Nothing
+  // here is drawn from the seed, so every seed's earlier draws stay as they were.
+  // Each lane's symbols are counted from its carrier's first pair start to its last, and a lane
+  // with idle cycles is reported once a setting. The per-pair gap report is off in this phase,
+  // because a partition that misses the rate would reach the error limit before SWAP is 1.
+  task automatic shortest_frames();
+    geometry_t geometry[2];
+    int        target[2];
+    longint    window;
+    longint    symbols;
+
+    geometry[0] = two_word_geometry(0);
+    geometry[1] = two_word_geometry(1);
+    expect_contiguous = 0;
+    for (int swap = 0; swap < 2; swap++) begin
+      set_ctrl(0, swap);
+      if (registers.ctrl_swap != swap) begin
+        fail($sformatf("CTRL.SWAP could not be set to %0d", swap));
+      end
+      for (int s = 0; s < 2; s++) begin
+        configure_stream(s, geometry[s]);
+        target[s] = frames_of(s) + 2 * SHORTEST_PAIRS;
+        for (int k = 0; k < 2 * SHORTEST_PAIRS; k++) begin
+          source_data[s].push_back(fixed_word(s, 2 * SHORTEST_PAIRS * swap + k));
+          source_last[s].push_back(1);
+          source_idle[s].push_back(0);
+        end
+      end
+
+      measuring = 1;
+      measure_start = '{-1, -1};
+      enable_framing();
+      wait_frames(target[0], target[1]);
+      measuring = 0;
+      stop_and_wait_idle();
+
+      for (int l = 0; l < 4; l++) begin
+        if (measure_start[l / 2] < 0 || measure_last[l / 2] == measure_start[l / 2]) begin
+          fail($sformatf("lane %0d: fewer than two pairs of 2-word frames with SWAP %0d", l, swap));
+          continue;
+        end
+        window = measure_last[l / 2] - measure_start[l / 2];
+        symbols = occupied_at_last[l] - occupied_at_start[l];
+        $display("lane %0d: %0d symbols in %0d cycles of 2-word frames with SWAP %0d", l, symbols, window, swap);
+        if (symbols != window) begin
+          fail($sformatf("lane %0d: %0d idle cycles in %0d cycles of continuous 2-word frames with SWAP %0d", l,
+                         window - symbols, window, swap));
+        end
+      end
+    end
+    expect_contiguous = 1;
+  endtask
+
+  // Lone pairs of 1-word packets (2-word frames), each sent to a quiet block with ENABLE set, on one
+  // stream at a time. A pair's dac_frame must rise exactly ISOLATED_LATENCY edges after the edge that
+  // accepts its Y packet's tlast, which holds the framing partition's frame-start timing. A stream
+  // is reported once for each SWAP setting, so that a miss here leaves room under the error limit
+  // for the 2-word rate check that follows.
+  task automatic isolated_frames();
+    int    c;
+    int    pairs;
+    int    word;
+    bit    missed;
+    string latencies;
+
+    word = 0;
+    expect_contiguous = 0;
+    for (int swap = 0; swap < 2; swap++) begin
+      set_ctrl(0, swap);
+      if (registers.ctrl_swap != swap) begin
+        fail($sformatf("CTRL.SWAP could not be set to %0d", swap));
+      end
+      configure_stream(0, two_word_geometry(0));
+      configure_stream(1, two_word_geometry(1));
+      enable_framing();
+      for (int s = 0; s < 2; s++) begin
+        c = s ^ swap;
+        missed = 0;
+        latencies = "";
+        for (int k = 0; k < ISOLATED_PAIRS; k++) begin
+          wait_lanes_quiet();
+          wait_cycles(ISOLATED_GAP);
+          if (dac_valid !== 4'b0 || dac_frame !== 4'b0 || tracker[0].word_data.size() > 0
+              || tracker[1].word_data.size() > 0 || source_data[0].size() > 0 || source_data[1].size() > 0) begin
+            fail($sformatf("block not quiet before a lone pair on stream %0d: dac_valid %b", s, dac_valid));
+          end
+
+          // X and Y packets back to back
+          pairs = carrier_pairs[c];
+          for (int f = 0; f < 2; f++) begin
+            source_data[s].push_back(fixed_word(s, 1000 + word));
+            source_last[s].push_back(1);
+            source_idle[s].push_back(0);
+            word++;
+          end
+          wait_frames(frames_of(0) + 2 * (1 - s), frames_of(1) + 2 * s);
+
+          if (carrier_pairs[c] != pairs + 1) begin
+            fail($sformatf("stream %0d: %0d pairs on carrier %0d for one lone pair with SWAP %0d", s,
+                           carrier_pairs[c] - pairs, c, swap));
+          end
+          latencies = {latencies, $sformatf(" %0d", y_latency[c])};
+          missed |= y_latency[c] != ISOLATED_LATENCY;
+        end
+
+        $display("stream %0d, SWAP %0d: dac_frame of lone pairs on carrier %0d at%s edges after the Y tlast", s,
+                 swap, c, latencies);
+        if (missed) begin
+          fail($sformatf("stream %0d: dac_frame of lone pairs at%s edges after the Y tlast with SWAP %0d, expected %0d",
+                         s, latencies, swap, ISOLATED_LATENCY));
+        end
+      end
+      stop_and_wait_idle();
+    end
+    expect_contiguous = 1;
   endtask
 
   task automatic test_longest();
@@ -2147,6 +2295,8 @@
       longest_wait[s] = 0;
       fills_seen[s] = 0;
       measure_start[s] = -1;
+      measure_last[s] = -1;
+      y_latency[s] = -1;
       source_gap_percent[s] = 0;
       presenting[s] = 0;
       word_started[s] = 0;
@@ -2156,6 +2306,7 @@
     end
     foreach (occupied_at_start[l]) begin
       occupied_at_start[l] = 0;
+      occupied_at_last[l] = 0;
     end
     apb_complete_time = 0;
     apb_wait_cycles = 0;
