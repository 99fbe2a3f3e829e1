--- a/tb/modulator_tb.sv
+++ b/tb/modulator_tb.sv
@@ -13,6 +13,7 @@
   localparam int  CORE_WAITS_MIN = 4;       // wait states of a core access at the nominal clocks
   localparam int  CORE_WAITS_MAX = 5;
   localparam int  TAIL_HOLD = 1500;         // cycles a long packet's tail waits after its payload
+  localparam int  SHORTEST_PAIRS = 8;       // pairs a stream in each SWAP setting of the 2-word phase
 
   // DUT PORTS
   logic              clk;
@@ -113,6 +114,8 @@
   longint        measure_start[2];
   longint        measure_end;
   longint        occupied_at_start[4];
+  longint        measure_last[2];           // last pair start while measuring
+  longint        occupied_at_last[4];
 
   // SOURCES
   bit [63:0]     source_data[2][$];
@@ -323,6 +326,11 @@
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
@@ -592,6 +600,14 @@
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
@@ -628,7 +644,6 @@
     bit    across_reset;
     bit    done_before_reset;
     bit    started_in_reset;
-    bit    was_enabled;
     string fault;
 
     resets_before = core_reset_count;
@@ -658,15 +673,11 @@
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
@@ -1113,6 +1124,67 @@
       run_phase(geometry0, geometry1, rng.range(4, 6), 1);
       clear_counters();
     end
+    shortest_frames();
+  endtask
+
+  // Packet words of the fixed phase, the same for every seed
+  function automatic bit [63:0] fixed_word(int s, int k);
+    return {32'(k) * 32'h9E37_79B9 ^ 32'(s), 32'(k + 1) * 32'h85EB_CA6B};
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
+    geometry[0] = make_geometry(3, 1, 1, 0, 1);
+    geometry[1] = make_geometry(5, 1, 1, 2, 1);
+    geometry[0].header_pattern = 32'h3C96_A55A;
+    geometry[1].header_pattern = 32'hC1E4_2B7D;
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
   endtask
 
   task automatic test_longest();
@@ -2147,6 +2219,7 @@
       longest_wait[s] = 0;
       fills_seen[s] = 0;
       measure_start[s] = -1;
+      measure_last[s] = -1;
       source_gap_percent[s] = 0;
       presenting[s] = 0;
       word_started[s] = 0;
@@ -2156,6 +2229,7 @@
     end
     foreach (occupied_at_start[l]) begin
       occupied_at_start[l] = 0;
+      occupied_at_last[l] = 0;
     end
     apb_complete_time = 0;
     apb_wait_cycles = 0;
