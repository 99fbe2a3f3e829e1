diff --git a/tb/modulator_tb.sv b/tb/modulator_tb.sv
index 0018927..464cb52 100644
--- a/tb/modulator_tb.sv
+++ b/tb/modulator_tb.sv
@@ -588,14 +588,41 @@ module modulator_tb;
   int        apb_served;
 
   task automatic apb_server();
+    bit format_write;
     forever begin
       wait (apb_request);
+
+      // A write that changes OFFSET may switch the sample format in any cycle before its
+      // response, so the lane checks accept one switch between frames until then.
+      format_write = request_checked && request_write && register_kind(request_address) == REGISTER_CTRL
+                     && request_data[CTRL_OFFSET] != registers.ctrl_offset
+                     && !(request_force && request_forced == EXPECT_REFUSE);
+      if (format_write) begin
+        foreach (lane_check[l]) begin
+          lane_check[l].format_open = 1;
+        end
+      end
       apb_serve();
+      if (format_write) begin
+        check_format();
+      end
       apb_request = 0;
       apb_served++;
     end
   endtask
 
+  // After an OFFSET write the samples must be in the format that CTRL reads back.
+  function automatic void check_format();
+    foreach (lane_check[l]) begin
+      if (lane_check[l].offset() != registers.ctrl_offset) begin
+        fail($sformatf("lane %0d samples are in %s after a CTRL write, with OFFSET now %0d", l,
+                       lane_check[l].offset() ? "offset binary" : "two's complement", registers.ctrl_offset));
+        lane_check[l].configure_offset(registers.ctrl_offset);
+      end
+      lane_check[l].format_open = 0;
+    end
+  endfunction
+
   task automatic apb_serve();
     int    resets_before;
     bit    across_reset;
@@ -758,16 +785,37 @@ module modulator_tb;
     write_if_changed(lane_register(l, TAP2), 32'(tap2) & 32'hFFF);
   endtask
 
+  function automatic bit [31:0] ctrl_word(bit enable, bit swap, bit offset);
+    bit [31:0] value;
+    value = '0;
+    value[CTRL_ENABLE] = enable;
+    value[CTRL_SWAP] = swap;
+    value[CTRL_OFFSET] = offset;
+    return value;
+  endfunction
+
+  // Every CTRL write carries the current OFFSET, since a change of it is a configuration write.
   task automatic set_ctrl(bit enable, bit swap);
     if (!enable && registers.ctrl_enable) begin
       disable_request_cycle = cycle;
     end
-    write_register(CTRL_ADDRESS, {30'b0, swap, enable});
+    write_register(CTRL_ADDRESS, ctrl_word(enable, swap, registers.ctrl_offset));
     if (registers.ctrl_enable) begin
       disable_request_cycle = -1;
     end
   endtask
 
+  // Sets the DAC sample format with the block disabled and idle, and reads it back.
+  task automatic set_offset(bit offset);
+    if (registers.ctrl_offset != offset) begin
+      write_register(CTRL_ADDRESS, ctrl_word(registers.ctrl_enable, registers.ctrl_swap, offset));
+      check_register(CTRL_ADDRESS);
+      if (registers.ctrl_offset != offset) begin
+        fail($sformatf("CTRL.OFFSET could not be set to %0d", offset));
+      end
+    end
+  endtask
+
   task automatic enable_framing();
     set_ctrl(1, registers.ctrl_swap);
     if (!registers.ctrl_enable) begin
@@ -1061,6 +1109,7 @@ module modulator_tb;
       geometry1 = random_geometry(6 - bits, 12);
       geometry0.payload_words = 8'(partial_payload[bits - 1]);
       geometry1.pilot_period = 8'(rng.range(1, 2));
+      set_offset(bits % 2 == 0);
       run_phase(geometry0, geometry1, rng.range(4, 6), 1);
       clear_counters();
     end
@@ -1130,14 +1179,14 @@ module modulator_tb;
     // one word more is refused
     geometry0.header_words = 6;
     configure_stream(0, geometry0);
-    write_expect(CTRL_ADDRESS, 32'h1, EXPECT_REFUSE);
+    write_expect(CTRL_ADDRESS, ctrl_word(1, 0, registers.ctrl_offset), EXPECT_REFUSE);
     check_register(STATUS_ADDRESS);
     check_register(CTRL_ADDRESS);
     geometry1.header_words = 25;
     geometry0.header_words = 5;
     configure_stream(0, geometry0);
     configure_stream(1, geometry1);
-    write_expect(CTRL_ADDRESS, 32'h1, EXPECT_REFUSE);
+    write_expect(CTRL_ADDRESS, ctrl_word(1, 0, registers.ctrl_offset), EXPECT_REFUSE);
     check_register(STATUS_ADDRESS);
     geometry1.header_words = 24;
     configure_stream(1, geometry1);
@@ -1382,6 +1431,10 @@ module modulator_tb;
       variant = (iteration + seed) % 4;
       geometry0 = random_geometry(rng.range(1, 5), 10);
       geometry1 = random_geometry(rng.range(1, 5), 10);
+
+      // Traffic and reset come in offset binary, except around the CTRL write in flight: that
+      // write is carried out again after the reset, where its OFFSET would be a change of format.
+      set_offset(variant != 1);
       start_traffic(geometry0, geometry1);
       frames_before = '{frames_of(0), frames_of(1)};
       wait_cycles(rng.range(300, 1500));
@@ -1398,7 +1451,8 @@ module modulator_tb;
           // a core access in flight when rst_n falls
           case (variant)
             0: register_access(0, stream_register(0, HEADER_PATTERN), 0, value, error, aborted);
-            1: register_access(1, CTRL_ADDRESS, {30'b0, registers.ctrl_swap, 1'b1}, value, error, aborted);
+            1: register_access(1, CTRL_ADDRESS, ctrl_word(1, registers.ctrl_swap, registers.ctrl_offset), value,
+                               error, aborted);
             2: register_access(1, lane_register(2, TAP1), written, value, error, aborted);
             default: ;
           endcase
@@ -1634,7 +1688,8 @@ module modulator_tb;
     // core reset alone at its minimum, with a core write in flight
     written = 32'(rng.next());
     fork
-      register_access(1, CTRL_ADDRESS, {30'b0, registers.ctrl_swap, 1'b1}, value, error, aborted);
+      register_access(1, CTRL_ADDRESS, ctrl_word(1, registers.ctrl_swap, registers.ctrl_offset), value, error,
+                      aborted);
       begin
         wait_cycles(rng.range(2, 20));
         pulse_core_reset(8, 0.05 + 0.1 * rng.range(0, 7), 0.1 * rng.range(1, 8));
@@ -1708,6 +1763,8 @@ module modulator_tb;
     bit [11:0] target;
     int        boundary[9][4];
     int        remaining;
+    bit        offset_before;
+    string     outcome;
     geometry_t geometry0;
     geometry_t geometry1;
     geometry_t illegal;
@@ -1812,7 +1869,7 @@ module modulator_tb;
       end
       configure_stream(0, (kind % 2 == 0) ? illegal : geometry0);
       configure_stream(1, (kind % 2 == 1) ? illegal : geometry1);
-      write_expect(CTRL_ADDRESS, 32'h1, EXPECT_REFUSE);
+      write_expect(CTRL_ADDRESS, ctrl_word(1, 0, registers.ctrl_offset), EXPECT_REFUSE);
       check_register(STATUS_ADDRESS);
       check_register(CTRL_ADDRESS);
     end
@@ -1839,6 +1896,9 @@ module modulator_tb;
     configure_all(geometry0, geometry1, 1);
     random_taps();
 
+    // offset binary samples
+    set_offset(1);
+
     // refused while enabled
     queue_packets(0, 30, geometry0, 1);
     queue_packets(1, 30, geometry1, 1);
@@ -1850,8 +1910,14 @@ module modulator_tb;
     write_expect(stream_register(1, FILL_TIMEOUT), 32'h10, EXPECT_REFUSE);
     write_expect(lane_register(2, TABLE_BASE + 12'h7C), 32'h0123_0456, EXPECT_REFUSE);
     write_expect(lane_register(1, TAP0), 32'h100, EXPECT_REFUSE);
-    write_expect(CTRL_ADDRESS, 32'h3, EXPECT_REFUSE);
-    write_expect(CTRL_ADDRESS, 32'h1, EXPECT_ACCEPT);
+    write_expect(CTRL_ADDRESS, ctrl_word(1, 1, 1), EXPECT_REFUSE);
+    write_expect(CTRL_ADDRESS, ctrl_word(1, 0, 0), EXPECT_REFUSE);
+    check_register(CTRL_ADDRESS);
+
+    // A disable that also clears OFFSET is a format change, so ENABLE stays set.
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 0, 0), EXPECT_REFUSE);
+    check_register(CTRL_ADDRESS);
+    write_expect(CTRL_ADDRESS, ctrl_word(1, 0, 1), EXPECT_ACCEPT);
     check_register(stream_register(0, SYMBOL_BITS));
     check_register(stream_register(1, HEADER_PATTERN));
     check_register(lane_register(2, TABLE_BASE + 12'h7C));
@@ -1877,7 +1943,9 @@ module modulator_tb;
     set_ctrl(0, 0);
     write_expect(lane_register(3, TAP2), 32'h7, EXPECT_REFUSE);
     write_expect(stream_register(0, PILOT_WORDS), 32'h3, EXPECT_REFUSE);
-    write_expect(CTRL_ADDRESS, 32'h2, EXPECT_REFUSE);
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 1, 1), EXPECT_REFUSE);
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 0, 0), EXPECT_REFUSE);
+    check_register(CTRL_ADDRESS);
     check_register(STATUS_ADDRESS);
     check_register(lane_register(3, TAP2));
     stop_and_wait_idle();
@@ -1912,12 +1980,13 @@ module modulator_tb;
 
     // A config write that meets the rise of STATUS.IDLE is taken or refused whole, so the
     // read-back must agree with its response. Each write starts a little earlier before the
-    // outputs go quiet.
+    // outputs go quiet: six table writes, then eight writes of OFFSET in finer steps, which
+    // straddle the rise.
     geometry0 = make_geometry(2, 2, 18, 0, 1);
     geometry1 = make_geometry(4, 3, 17, 0, 1);
     configure_stream(0, geometry0);
     configure_stream(1, geometry1);
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < 14; k++) begin
       queue_packets(0, 2, geometry0, 0);
       queue_packets(1, 2, geometry1, 0);
       enable_framing();
@@ -1933,10 +2002,18 @@ module modulator_tb;
             remaining = lane_check[l].remaining();
           end
         end
-      end while (remaining > 36 + 8 * k);
-      target = lane_register(k % 4, TABLE_BASE + 12'(4 * rng.range(0, 31)));
-      write_register(target, registers.shadow[target] ^ (32'(rng.range(1, 4095)) << 16));
-      check_register(target);
+      end while ((k < 6) ? remaining > 36 + 8 * k : remaining > 2 * (k - 6));
+      if (k < 6) begin
+        target = lane_register(k % 4, TABLE_BASE + 12'(4 * rng.range(0, 31)));
+        write_register(target, registers.shadow[target] ^ (32'(rng.range(1, 4095)) << 16));
+        check_register(target);
+      end else begin
+        offset_before = registers.ctrl_offset;
+        write_register(CTRL_ADDRESS, ctrl_word(0, registers.ctrl_swap, !offset_before));
+        check_register(CTRL_ADDRESS);
+        outcome = (registers.ctrl_offset != offset_before) ? "taken" : "refused";
+        $display("OFFSET write with %0d symbols left: %s", remaining, outcome);
+      end
       wait_status_idle();
     end
     audit();
@@ -1947,11 +2024,19 @@ module modulator_tb;
     geometry1 = random_geometry(5, 6);
     configure_stream(0, geometry0);
     configure_stream(1, geometry1);
-    write_expect(CTRL_ADDRESS, 32'h2, EXPECT_ACCEPT);
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 1, registers.ctrl_offset), EXPECT_ACCEPT);
     check_register(CTRL_ADDRESS);
     run_phase(geometry0, geometry1, 3, 1);
-    write_expect(CTRL_ADDRESS, 32'h0, EXPECT_ACCEPT);
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 0, registers.ctrl_offset), EXPECT_ACCEPT);
     run_phase(geometry0, geometry1, 1, 1);
+
+    // each format in turn, with the carriers swapped and then straight
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 1, !registers.ctrl_offset), EXPECT_ACCEPT);
+    check_register(CTRL_ADDRESS);
+    run_phase(geometry0, geometry1, 2, 1);
+    write_expect(CTRL_ADDRESS, ctrl_word(0, 0, !registers.ctrl_offset), EXPECT_ACCEPT);
+    check_register(CTRL_ADDRESS);
+    run_phase(geometry0, geometry1, 2, 1);
   endtask
 
   task automatic test_backpressure();
@@ -2007,6 +2092,7 @@ module modulator_tb;
       for (int l = 0; l < 4; l++) begin
         load_taps(l, taps[set][0], taps[set][1], taps[set][2]);
       end
+      set_offset(set % 2 == 1);
       geometry0 = random_geometry(5, 8);
       geometry1 = random_geometry(rng.range(1, 5), 8);
       run_phase(geometry0, geometry1, 3, 1);
diff --git a/tb/modulator_tb_pkg.sv b/tb/modulator_tb_pkg.sv
index c199b06..c93b2f5 100644
--- a/tb/modulator_tb_pkg.sv
+++ b/tb/modulator_tb_pkg.sv
@@ -123,7 +123,7 @@ package modulator_tb_pkg;
     case (register_kind(word))
       REGISTER_ID: return 32'hFFFF_FFFF;
       REGISTER_BRIDGE: return 32'h1;
-      REGISTER_CTRL: return 32'h3;
+      REGISTER_CTRL: return 32'h7;
       REGISTER_STATUS: return 32'h7;
       REGISTER_COUNTER: return 32'hFFFF;
       REGISTER_UNDERRUNS: return 32'hFFFF;
@@ -315,6 +315,7 @@ package modulator_tb_pkg;
     longint    frame_start;
     int        frame_symbols;
     longint    occupied;
+    bit        format_open;             // an OFFSET write is in flight
 
     function new();
       lane_model first;
@@ -326,6 +327,7 @@ package modulator_tb_pkg;
       frame_start = -1;
       frame_symbols = 0;
       occupied = 0;
+      format_open = 0;
     endfunction
 
     function void clear();
@@ -338,6 +340,7 @@ package modulator_tb_pkg;
       candidate_fill.push_back(0);
       deciding = 0;
       frame_start = -1;
+      format_open = 0;
     endfunction
 
     function void configure_table(int index, bit [31:0] entry);
@@ -352,6 +355,16 @@ package modulator_tb_pkg;
       end
     endfunction
 
+    function void configure_offset(bit value);
+      foreach (candidate[k]) begin
+        candidate[k].configure_offset(value);
+      end
+    endfunction
+
+    function bit offset();
+      return candidate[0].offset;
+    endfunction
+
     function bit busy();
       return candidate[0].busy();
     endfunction
@@ -398,6 +411,14 @@ package modulator_tb_pkg;
         if (candidate[0].symbol_now) begin
           occupied++;
         end
+
+        // While an OFFSET write is in flight the samples may change format once, and only
+        // between frames.
+        if (format_open && !valid && !expected_valid && data == offset_binary(expected_data)) begin
+          configure_offset(!offset());
+          format_open = 0;
+          expected_data = data;
+        end
         return (expected_data == data && expected_valid == valid) ? 1 : 0;
       end
 
@@ -446,6 +467,7 @@ package modulator_tb_pkg;
     geometry_t     geometry[2];
     bit            ctrl_enable;
     bit            ctrl_swap;
+    bit            ctrl_offset;
     idle_state_t   idle_state;
     stream_tracker tracker[2];
     lane_checker   lane_check[4];
@@ -484,9 +506,12 @@ package modulator_tb_pkg;
         lane_check[l].configure_tap(0, 0);
         lane_check[l].configure_tap(1, 1024);
         lane_check[l].configure_tap(2, 0);
+        lane_check[l].configure_offset(0);
+        lane_check[l].format_open = 0;
       end
       ctrl_enable = 0;
       ctrl_swap = 0;
+      ctrl_offset = 0;
       idle_state = IDLE_YES;
     endfunction
 
@@ -509,7 +534,7 @@ package modulator_tb_pkg;
         REGISTER_ID, REGISTER_BRIDGE, REGISTER_STATUS, REGISTER_LEVEL: return EXPECT_REFUSE;
         REGISTER_CONFIG: return config_response(busy);
         REGISTER_CTRL: begin
-          if (data[1] != ctrl_swap && config_response(busy) != EXPECT_ACCEPT) begin
+          if (ctrl_changes_config(shadow[CTRL_ADDRESS], data) && config_response(busy) != EXPECT_ACCEPT) begin
             return config_response(busy);
           end
           if (data[0] && !ctrl_enable && !(geometry_legal(geometry[0]) && geometry_legal(geometry[1]))) begin
@@ -534,8 +559,9 @@ package modulator_tb_pkg;
           if (!value[0] && ctrl_enable) begin
             idle_state = IDLE_UNKNOWN;
           end
-          ctrl_enable = value[0];
-          ctrl_swap = value[1];
+          ctrl_enable = value[CTRL_ENABLE];
+          ctrl_swap = value[CTRL_SWAP];
+          ctrl_offset = value[CTRL_OFFSET];
           shadow[CTRL_ADDRESS] = value;
         end
         REGISTER_CONFIG: begin
diff --git a/model/modulator_model_pkg.sv b/model/modulator_model_pkg.sv
index de3bafb..3aba687 100644
--- a/model/modulator_model_pkg.sv
+++ b/model/modulator_model_pkg.sv
@@ -16,6 +16,25 @@ package modulator_model_pkg;
   localparam int SLOT_HEADER = 6;
   localparam int SLOT_PILOT = 5;
 
+  // CTRL FIELDS
+  localparam int CTRL_ENABLE = 0;
+  localparam int CTRL_SWAP = 1;
+  localparam int CTRL_OFFSET = 2;
+
+  // A CTRL write that changes SWAP or OFFSET is a configuration write, taken only while the
+  // block is disabled and idle.
+  function automatic bit ctrl_changes_config(bit [31:0] ctrl, bit [31:0] data);
+    return data[CTRL_SWAP] != ctrl[CTRL_SWAP] || data[CTRL_OFFSET] != ctrl[CTRL_OFFSET];
+  endfunction
+
+  // SAMPLE FORMAT
+  // Bit 11 of each of a lane's four samples
+  localparam bit [47:0] OFFSET_BITS = 48'h800_800_800_800;
+
+  function automatic bit [47:0] offset_binary(bit [47:0] samples);
+    return samples ^ OFFSET_BITS;
+  endfunction
+
   typedef struct packed {
     logic [2:0]  symbol_bits;
     logic [7:0]  header_words;
@@ -174,6 +193,7 @@ package modulator_model_pkg;
     int        coefficient[2 * MAX_SPAN + 1];
     bit [31:0] table_entry[32];
     int        tap[3];
+    bit        offset;                 // CTRL.OFFSET: samples in offset binary
 
     frame      current;
     int        position;
@@ -199,6 +219,7 @@ package modulator_model_pkg;
       tap[0] = 0;
       tap[1] = 1024;
       tap[2] = 0;
+      offset = 0;
       clear();
     endfunction
 
@@ -210,6 +231,10 @@ package modulator_model_pkg;
       tap[index] = int'($signed(value));
     endfunction
 
+    function void configure_offset(bit value);
+      offset = value;
+    endfunction
+
     function void clear();
       current = null;
       position = 0;
@@ -244,6 +269,7 @@ package modulator_model_pkg;
       lane_model twin = new(span);
       twin.table_entry = table_entry;
       twin.tap = tap;
+      twin.offset = offset;
       twin.current = current;
       twin.position = position;
       twin.symbol_now = symbol_now;
@@ -323,6 +349,9 @@ package modulator_model_pkg;
       last_s1_q = s1_q;
 
       data = {y1_q[11:0], y1_i[11:0], y0_q[11:0], y0_i[11:0]};
+      if (offset) begin
+        data = offset_binary(data);
+      end
       valid = 0;
       foreach (present[j]) begin
         valid |= present[j];
